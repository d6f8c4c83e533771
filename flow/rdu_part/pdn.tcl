# ==============================================================================
# pdn.tcl   Partition power grid from the rails to M6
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

# Rails on M1 and M2, M5 straps across them and M6 straps on top. The M6
# straps are the partition's supply pins, which the top's M7 straps land on.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The register files have their supply pins on M4 across their width. With
# the core grid's M5 straps alone (every 5.4 um) the worst drop of the first
# full pass, 1.47% on VDD and 1.50% on VSS, sat on the tracker register file
# u_tracker/g_bank[1]: each M4 rail met an M5 strap only every 5.4 um. Dense
# M5 straps over each register file (every 1.08 um) take its rails up at five
# times as many points and meet the core grid's M6 straps, the partition's
# supply pins, wherever they cross.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeregfile_64x64 fakeregfile_128x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
