# ==============================================================================
# eco_constraints.tcl   Partition margin of the repair stage
# ==============================================================================

# The repair stage times the nets that it changes on placement estimates
# until they are routed. On the partition of 2026-12-23 it repaired the
# register files' write data to +6.0 ps of setup at SS, and after the route
# of its 166 changed nets the same paths read -1.9 ps on the stage's own
# extraction (u_part_in/bank_read_row[4] to u_data_buf/g_sram[2] wdata_in).
# The register files' clock pins get 10 ps more setup uncertainty for the
# repairs of this stage only; sign-off reads func.sdc unchanged.
set eco_regfile_cells      [get_cells -hierarchical -filter {ref_name =~ fakeregfile_*}]
set eco_regfile_clock_pins [concat [get_pins -of_objects $eco_regfile_cells -filter {name == wclk}] \
                                   [get_pins -of_objects $eco_regfile_cells -filter {name == rclk}]]
set eco_regfile_margin_setup 10
set_clock_uncertainty -setup [expr {30 + $eco_regfile_margin_setup}] $eco_regfile_clock_pins
puts "ECO: [llength $eco_regfile_clock_pins] register-file clock pins repaired with\
  $eco_regfile_margin_setup ps more setup uncertainty"

proc after_eco_repair {} {
  set_clock_uncertainty -setup 30 $::eco_regfile_clock_pins
}
