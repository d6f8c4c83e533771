# ==============================================================================
# pdn.tcl   Top power grid from the rails to M9
# ==============================================================================

set build $::env(BUILD_DIR)

read_db $build/2_floorplan.odb

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

# Rails and M5 and M6 straps as in the partition where the top has its own
# cells, M7 straps over the whole die, and M8 and M9 for power only. The top
# is fed at its M9 straps.
#
# M8 and M9 carry only power, so they take a strap pair every 5.4 um, at the
# widest-metal spacing of 1 um. With one pair every 21.6 um, the M8 and M9
# mesh between the bumps dropped about 30 mV on its own. M7 straps stand at
# 2.7 um, since each partition draws its current through the M7 straps over
# it; at 10.8 um they left 16 mV at the partitions' centres.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 1.0

# pdngen's default via arrays break the spacing rules of V6 and V8, so both
# take an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# The M7 straps land on each partition's M6 supply pins.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells rdu_part -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# The ingress SRAMs' supply pins are on M4, one row of narrow rails each.
# Dense M5 and M6 straps over each SRAM take its 2 mW up to M7; with the
# core grid's straps alone the SRAMs were the worst points of the drop.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12  -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.513
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
