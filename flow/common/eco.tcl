# ==============================================================================
# eco.tcl   Timing repair on the routed database
# ==============================================================================

set build  $::env(BUILD_DIR)
set design $::env(DESIGN)

source flow/common/corners.tcl
read_db $build/10_detail_route.odb

# A level may pad its cells for pin access (flow/DESIGN/placement.tcl).
set gpl_padding {}
if {[file exists flow/$design/placement.tcl]} {
  source flow/$design/placement.tcl
}
source flow/common/dont_use.tcl
source flow/common/parasitics.tcl
source flow/$design/routing.tcl

set scan_en_free     1
set clock_tree_built 1
read_sdc flow/$design/func.sdc
set_propagated_clock [all_clocks]

# A level may tighten its constraints for the repair; sign-off keeps func.sdc.
if {[file exists flow/$design/eco_constraints.tcl]} {
  source flow/$design/eco_constraints.tcl
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# The repair keeps placement estimates as the source for the nets that it
# changes; every other net keeps its extracted parasitics, read back at each
# corner. Repair on the extraction alone fell back on wire-load models
# (EST-0027) once the first cell went in.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/reports/11_eco_routed.spef
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/reports/11_eco_routed.spef
}

proc slack_line {label} {
  set line $label
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    append line [format "  %s setup %7.1f hold %7.1f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  return $line
}

set before [slack_line "before"]
puts $before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Each signal net is described by its pins and their places, so that a net
# whose pins changed or moved can be found after the repair.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Wires of every net whose pins changed go, so that the routers lay them
# again; incremental global routing stops (GRT-0703) on a wire that misses
# a moved pin.
proc unroute_changed {signatures_before} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  return $changed
}

set signatures_before [net_signatures]

# A level may balance its clock on the extracted parasitics first
# (flow/DESIGN/eco_clock.tcl).
# New cells leave the parasitics inconsistent (EST-0104) until they are
# estimated again, so the extraction is read back once more after them.
if {[file exists flow/$design/eco_clock.tcl]} {
  source flow/$design/eco_clock.tcl
  if {[balance_clock] > 0} {
    detailed_placement
    unroute_changed $signatures_before
    estimate_parasitics -placement
    foreach corner $corners {
      read_spef -corner $corner $build/reports/11_eco_routed.spef
    }
  }
}

# The repair works on the extraction, with placement estimates for the nets
# that it changes. Incremental global routing stopped at the first repaired
# net (GRT-0703) on top C's routed database, whether it started before the
# first change or after a global route of this session, so the changed nets
# are unrouted and the global route is run again in full. The detailed
# router then routed every net again (156,628 markers at 20% of its first
# pass on top C), so this stage is not yet in the chain to the final
# database.
# Slew and capacitance go first, repaired to 10% below their limits, so that
# extraction's spread between corners stays inside them.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 8
set_dont_use $hold_cells
detailed_placement

set changed [unroute_changed $signatures_before]
puts "ECO: $changed nets to route again"

global_route -congestion_iterations 30 -allow_congestion
detailed_route -or_seed 42 -output_drc $build/reports/11_eco_drc.rpt
global_connect

write_db $build/11_eco.odb

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set report [open $build/reports/11_eco.rpt w]
puts $report $before
puts $report [slack_line "after "]
puts $report "nets routed again: $changed"
close $report
report_checks -path_delay max -group_path_count 3 -digits 1 >> $build/reports/11_eco.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $build/reports/11_eco.rpt
puts [exec cat $build/reports/11_eco.rpt]
