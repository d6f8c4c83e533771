# ==============================================================================
# global_route.tcl   Global routing, repair on its parasitics, antenna repair
# ==============================================================================

# The stage runs in four sessions (GLOBAL_ROUTE_STEP), each of which routes
# its input in full as its first route:
#   1  route the tree's database; repair slew, setup and hold on that route;
#      write 9_1_repaired.odb
#   2  legalise and route 9_1_repaired.odb; put delay cells on the hold
#      misses that repair left (the level's after_hold_repair); write
#      9_2_repaired.odb
#   3  legalise and route 9_2_repaired.odb; repair setup and slew once more;
#      write 9_3_repaired.odb
#   4  legalise and route 9_3_repaired.odb; antennas, checks,
#      9_global_route.odb and the stage's report
# On the partition of 02b12d3 and 197b8dd, the incremental route that
# followed the first round of hold delay cells stopped the stage with
# GRT-0116 (three gcells over u_part_in's staging entries one vertical track
# short), while a full route of the same placement in a new session ended
# with no overflow. So each route here is the first of its session. Each
# session writes its changes unlegalised and the next legalises them.

set build  $::env(BUILD_DIR)
set design $::env(DESIGN)
set step   $::env(GLOBAL_ROUTE_STEP)
if {$step ni {1 2 3 4}} {
  error "GLOBAL_ROUTE_STEP must be 1 to 4, not '$step'"
}

source flow/common/corners.tcl
read_db $build/[dict get {1 8_clock_tree.odb 2 9_1_repaired.odb 3 9_2_repaired.odb 4 9_3_repaired.odb} $step]

# A level may pad its cells for pin access (flow/DESIGN/placement.tcl).
set gpl_padding {}
if {[file exists flow/$design/placement.tcl]} {
  source flow/$design/placement.tcl
}
source flow/common/dont_use.tcl
source flow/common/parasitics.tcl
source flow/$design/routing.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

if {$step != 1} {
  detailed_placement
  check_placement -verbose
}

# The router itself judges the route: without -allow_congestion it stops
# with GRT-0116 on any overflow left after its extra iterations, and that
# stops the stage, with the database written for a look. Its report file is
# not the judge: the router writes it whenever a pass meets congestion, and
# on the partition of 739d69d it listed the same 41 gcells, one or two
# vertical tracks short over u_part_in's staging entries, after full routes
# whose own final table (-verbose) had no overflow and which ended without
# GRT-0116 (probes on the database of step 1, 2026-12-24).
set congestion_file $build/reports/9_${step}_congestion.rpt
file delete -force $congestion_file
pin_access
if {[catch {global_route -congestion_iterations 100 -verbose -congestion_report_file $congestion_file} message]} {
  write_db $build/9_${step}_overflow.odb
  error "global route of step $step: $message (congestion in $congestion_file)"
}

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing

# The constraints are read once the global route's parasitics are in: each
# port budget counts from the register nearest the mean clock arrival when
# they are read (as in the repair stage, flow/common/eco.tcl).
set scan_en_free     1
set clock_tree_built 1
read_sdc flow/$design/func.sdc
set_propagated_clock [all_clocks]

# A level may trim its clock tree on the first route's parasitics before
# repair (after_global_route), and set repair margins for the repairs of
# steps 1 to 3 (repair_margins) that it takes back after them (after_repair).
if {[file exists flow/$design/global_route.tcl]} {
  source flow/$design/global_route.tcl
}
if {$step == 1 && [info procs after_global_route] ne ""} {
  after_global_route
}
if {$step != 4 && [info procs repair_margins] ne ""} {
  repair_margins
}

if {$step == 1} {
  # Slew and capacitance to 10% below their limits: after routing the
  # partition had 92 pins over the slew limit at SS, on nets that extraction
  # read longer than global routing had.
  repair_design -slew_margin 10 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0 -repair_tns 100
  set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 8 -max_buffer_percent 40
  set_dont_use $hold_cells
  write_db $build/9_1_repaired.odb
  exit
}

if {$step == 2} {
  if {[info procs after_hold_repair] ne ""} {
    after_hold_repair
  }
  write_db $build/9_2_repaired.odb
  exit
}

if {$step == 3} {
  # Setup once more on a route of the hold cells: their placement and routes
  # cost the partition 14.8 ps of setup at SS that the repairs before had
  # not seen.
  repair_timing -setup -setup_margin 0 -repair_tns 100

  # Slew once more: the repairs after the first slew repair left a 54 um net
  # of the partition's core queues at 430 ps at SS, against 320.
  estimate_parasitics -global_routing
  repair_design -slew_margin 10 -cap_margin 10
  write_db $build/9_3_repaired.odb
  exit
}

# Step 4: the route of the repaired placement, judged as routed.
if {[info procs after_repair] ne ""} {
  after_repair
}

# ASAP7's technology LEF has no antenna rules, so this finds nothing; it
# stays in the flow so that a rule set that has them is repaired.
repair_antennas
check_placement -verbose
global_connect

write_db $build/9_global_route.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
set report_file $build/reports/9_global_route.rpt
set report [open $report_file w]
puts $report "global route: no overflow left (the router stops on any with GRT-0116)"
foreach corner $corners {
  puts $report [format "%-3s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
}
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
puts [exec cat $report_file]

