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

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# The repair keeps placement estimates as the source for the nets that it
# changes; every other net keeps its extracted parasitics, read back at each
# corner. Repair on the extraction alone fell back on wire-load models
# (EST-0027) once the first cell went in.
#
# Extraction writes every wire back in its own order and drops the router's
# patches. The detailed router then finds untouched nets open ("pin not
# visited") and the whole die in violation, so each wire is kept in a copy
# and put back once the extraction is written.
set wire_copies {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend wire_copies $net $copy
  }
}

source flow/common/extraction.tcl
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/reports/11_eco_routed.spef

foreach {net copy} $wire_copies {
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
}
puts "ECO: [expr {[llength $wire_copies] / 2}] routed wires restored after extraction"
unset wire_copies

estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/reports/11_eco_routed.spef
}

# The constraints are read once the extraction is in, as sign-off reads
# them: each port budget counts from the register nearest the mean clock
# arrival when the constraints are read. Read before, the reference was
# chosen on clock arrivals without wires: on the partition of 2026-12-23 the
# stage's own report read +3.8 ps of setup at the fill inputs where a
# session in sign-off's order read -5.9 ps on the same extraction.
set scan_en_free     1
set clock_tree_built 1
read_sdc flow/$design/func.sdc
set_propagated_clock [all_clocks]

# A level may tighten its constraints for the repair; sign-off keeps func.sdc.
if {[file exists flow/$design/eco_constraints.tcl]} {
  source flow/$design/eco_constraints.tcl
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

# Master and place of each movable cell
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
    }
  }
  return $places
}

# Cells that kept their master and place are locked while the new and
# resized ones are legalised, so that no routed cell moves.
proc legalize {places_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name] &&
        [dict get $places_before $name] eq "[[$inst getMaster] getName] [$inst getLocation]"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net whose pins changed or moved go, so that the detailed
# router lays them again along their new guides.
proc unroute_changed {signatures_before} {
  set block [ord::get_db_block]
  dict for {name pins} [net_signatures] {
    if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Signal nets with two pins or more and no wire
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# Routed nets keep their wires, so the router lays only the changed ones;
# a level's clock balance (eco_clock.tcl) routes its trim with it too. The
# router can stop on an untouched net whose pin has lost its access point
# (DRT-1231); that net's wire goes too and the route runs again.
proc route_changes {log drc} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    set command [list detailed_route -or_seed 42 -verbose 1 -output_drc $drc -drc_report_iter_step 1]
    if {![catch {tee -file $log -append $command} message]} {
      return $attempt
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set nets {}
    set channel [open $log r]
    while {[gets $channel line] >= 0} {
      if {![string match *DRT-1231* $line]} {
        continue
      }
      foreach word [regexp -all -inline {[^\s,;:()']+} $line] {
        foreach name [lsort -unique [list $word [string trimright $word .]]] {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            set iterm [$block findITerm $name]
            if {$iterm ne "NULL"} {
              set net [$iterm getNet]
            }
          }
          if {$net ne "NULL" && $net ni $nets} {
            lappend nets $net
          }
        }
      }
    }
    close $channel
    if {[llength $nets] == 0} {
      error "DRT-1231 names no net in $log"
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO: DRT-1231 on [llength $nets] nets, their wires removed"
  }
  error "detailed routing stops on DRT-1231 after $attempt attempts"
}

if {[unrouted_nets] > 0} {
  error "the routed database has [unrouted_nets] nets without wires"
}
set signatures_before [net_signatures]
set places_before     [cell_places]

# Incremental global routing starts before the first change: it keeps the
# guides of every net and routes again only the nets whose cells change.
global_route -start_incremental

# A level may balance its clock on the extracted parasitics first
# (flow/DESIGN/eco_clock.tcl). New cells leave the parasitics inconsistent
# (EST-0104) until they are estimated again, so the extraction is read back
# once more after them.
if {[file exists flow/$design/eco_clock.tcl]} {
  source flow/$design/eco_clock.tcl
  set clock_before [clock_report]
  if {[balance_clock] > 0} {
    legalize $places_before
    estimate_parasitics -placement
    foreach corner $corners {
      read_spef -corner $corner $build/reports/11_eco_routed.spef
    }
  }
}

# Slew and capacitance go first, repaired to 10% below their limits, so that
# extraction's spread between corners stays inside them. Setup repair
# removes no buffers: inside an incremental session the resizer judges a
# removal on the net's global route, which is still the old one for a net
# changed earlier in the session. On the top that stopped the repair at its
# first move after the trunk trim (GRT-0703, no segment at the pin
# position), and crashed it in a session opened after an earlier one.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 8
set_dont_use $hold_cells

# Hold misses that repair leaves (RSZ-0064) get a delay cell each, on the
# first input along the hold path whose setup slack holds it.
source flow/common/hold_touchup.tcl
source flow/common/hold_path_touchup.tcl

# A delay cell of global route that a later repair removed leaves its net's
# name behind, so the numbering starts past those nets too.
foreach net [$block getNets] {
  if {[regexp {^hold_touchup_([0-9]+)_net$} [$net getName] match index]} {
    set touchup_index [expr {max($touchup_index, $index + 1)}]
  }
}
for {set round 0} {$round < 3} {incr round} {
  set plan [hold_path_touchups 8]
  if {[llength $plan] == 0} {
    break
  }
  set first $touchup_index
  insert_touchups $plan
  remove_costly_touchups $first $touchup_index 5
}
legalize $places_before

# A level's tightened constraints are taken back before the reports.
if {[info procs after_eco_repair] ne ""} {
  after_eco_repair
}

# The global router drops the wires of the nets that it routes again too,
# which can be more than those whose pins changed (a resize that the repair
# undid), so the count is taken after it.
unroute_changed $signatures_before
global_route -end_incremental
set changed [unrouted_nets]
puts "ECO: $changed nets to route again"

# A level may have every signal net routed again on the guides that global
# route left (eco_route_all in flow/DESIGN/eco_route.tcl). The closing help
# reports 20 minutes and slack within 7 ps that way on a block where the
# router's pass over a partly routed die stopped on DRT-1231.
set eco_route_all 0
if {[file exists flow/$design/eco_route.tcl]} {
  source flow/$design/eco_route.tcl
}
if {$eco_route_all} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO: wires of $destroyed more nets removed, every signal net is routed again"
  set changed [unrouted_nets]
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------


file delete $build/logs/11_eco_detail_route.log $build/reports/11_eco_drc.rpt
set route_start [clock seconds]
set route_retries [route_changes $build/logs/11_eco_detail_route.log $build/reports/11_eco_drc.rpt]
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
global_connect

write_db $build/11_eco.odb

set markers 0
if {[file exists $build/reports/11_eco_drc.rpt]} {
  set channel [open $build/reports/11_eco_drc.rpt r]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $channel
}
puts "ECO: detailed route markers: $markers"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/reports/11_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/reports/11_eco.spef
}
set report [open $build/reports/11_eco.rpt w]
puts $report $before
puts $report [slack_line "after "]
puts $report "nets routed again: $changed"
puts $report [format "detailed route: %.1f min, %d markers, %d reruns on DRT-1231" $route_minutes $markers $route_retries]
if {[info exists clock_before]} {
  foreach line $clock_before {
    puts $report "before $line"
  }
  foreach line [clock_report] {
    puts $report "after  $line"
  }
}
close $report
report_checks -path_delay max -group_path_count 3 -digits 1 >> $build/reports/11_eco.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $build/reports/11_eco.rpt
puts [exec cat $build/reports/11_eco.rpt]
