# ==============================================================================
# detail_route.tcl   Detailed routing
# ==============================================================================

set build  $::env(BUILD_DIR)
set design $::env(DESIGN)

read_db $build/9_global_route.odb
source flow/$design/routing.tcl
if {![grt::have_routes]} {
  error "the database has no global route"
}

# Layers come from routing.tcl. The seed is fixed, so that a run at the same
# thread count repeats exactly. A level may stop the router after a number
# of passes (flow/DESIGN/detail_route.tcl).
set route_args {}
if {[file exists flow/$design/detail_route.tcl]} {
  source flow/$design/detail_route.tcl
}
if {[info exists ::env(DETAIL_ROUTE_END_ITERATION)] && $::env(DETAIL_ROUTE_END_ITERATION) ne ""} {
  set detail_route_end_iteration $::env(DETAIL_ROUTE_END_ITERATION)
}
if {[info exists detail_route_end_iteration]} {
  lappend route_args -droute_end_iter $detail_route_end_iteration
}

# The marker report is written once the router ends, and a report of each
# pass beside it (-drc_report_iter_step 1), so that a run stopped by force
# still leaves the place of every marker of its last whole pass, and the
# windows that hold a late pass can be found. The router also prints each
# pass's markers by class and layer to the log.
detailed_route \
  -output_drc $build/reports/10_detail_route_drc.rpt \
  -drc_report_iter_step 1 \
  -or_seed 42 \
  -verbose 1 \
  {*}$route_args

write_db $build/10_detail_route.odb

# Markers left by the router are counted here and judged by sign-off's
# routing check; the ECO stage takes them up.
set markers 0
if {[file exists $build/reports/10_detail_route_drc.rpt]} {
  set channel [open $build/reports/10_detail_route_drc.rpt r]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $channel
}
puts "detailed route markers: $markers"
