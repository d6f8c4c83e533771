# ==============================================================================
# final.tcl   Filler cells and the final database, DEF and netlist
# ==============================================================================

set build  $::env(BUILD_DIR)
set design $::env(DESIGN)

read_db $build/$::env(ROUTED_DB)

# Fillers carry only the supply rails, so they go in after routing without a
# new route. Decap cells, whose M1 could meet the signal wires, are left out.
# Each gap takes the filler of its neighbours' threshold implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v
