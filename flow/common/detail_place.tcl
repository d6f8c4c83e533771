# ==============================================================================
# detail_place.tcl   Setup repair, legal placement and placed timing
# ==============================================================================

set build    $::env(BUILD_DIR)
set design   $::env(DESIGN)

source flow/common/libraries.tcl
read_db $build/5_global_place.odb

# A level may pad its cells for pin access (flow/DESIGN/placement.tcl).
set gpl_padding {}
if {[file exists flow/$design/placement.tcl]} {
  source flow/$design/placement.tcl
}
source flow/common/dont_use.tcl
source flow/common/parasitics.tcl

set scan_en_free 1
read_sdc flow/$design/func.sdc

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
global_connect

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/6_detail_place.odb

# ------------------------------------------------------------------------------
# Placed timing
# ------------------------------------------------------------------------------

estimate_parasitics -placement
source flow/common/report_placed.tcl
