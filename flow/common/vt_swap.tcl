# ==============================================================================
# vt_swap.tcl   Threshold swaps for the last setup misses on the routed database
# ==============================================================================

# The repair stage's route moves every wire, so its last setup misses are
# seen only on its extraction. Each cell of the platform has the same
# outline and pins in every threshold flavour, so a cell swapped to its
# SLVT twin keeps its place and its wires, and the database needs no new
# route. On each path that misses setup at SS by less than MARGIN ps, the
# cells from the endpoint back to the launching register or input port are
# swapped one at a time, until the endpoint meets MARGIN; a swap that leaves
# any path through the cell's output under HOLD_MARGIN ps of hold slack is
# taken back, and so is one that gains the endpoint nothing. Delay cells
# (HB*) stay, since they are there for hold. Register, clock-tree and macro
# cells are not touched.

set build  $::env(BUILD_DIR)
set design $::env(DESIGN)

source flow/common/corners.tcl
read_db $build/11_eco.odb
source flow/common/parasitics.tcl
foreach corner $corners {
  read_spef -corner $corner $build/reports/11_eco.spef
}
# The constraints as the repair stage reads them (flow/common/eco.tcl).
set scan_en_free     1
set clock_tree_built 1
read_sdc flow/$design/func.sdc
set_propagated_clock [all_clocks]

# Sign-off's extraction read the partition of 2026-12-25 0.4 ps worse at SS
# than the repair stage's own, so the swaps stop 4 ps above zero.
set vt_margin      4.0
set vt_hold_margin 3.0

proc worst_line {label} {
  set line $label
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    append line [format "  %s setup %7.1f hold %7.1f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  return $line
}

# The SLVT twin of a combinational cell, or "" where there is none
proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name match base vt]} {
    return ""
  }
  if {[string match HB* $base] || [string match DFF* $base] || [string match SDF* $base] ||
      [string match ICG* $base] || [string match DHL* $base] || [string match DLL* $base] ||
      [string match TIE* $base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

proc pin_slack {name kind} {
  return [sta::time_sta_ui [get_property [get_pins $name] $kind]]
}

proc vt_swap_round {margin hold_margin} {
  set block [ord::get_db_block]
  set ends [find_timing_paths -path_delay max -corner SS -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $margin]
  # Every path is read before any other query, which would free it.
  set misses {}
  foreach end $ends {
    set cells {}
    foreach pin [[$end path] pins] {
      set name [get_full_name $pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    lappend misses [list [get_full_name [$end pin]] [lreverse $cells]]
  }
  set swaps 0
  set undone 0
  set met 0
  foreach miss $misses {
    lassign $miss endpoint cells
    if {[pin_slack $endpoint slack_max] >= $margin} {
      incr met
      continue
    }
    foreach cell $cells {
      set inst [$block findInst $cell]
      if {$inst eq "NULL" || [$inst isBlock] || [$inst getPlacementStatus] eq "FIRM"} {
        continue
      }
      set twin [slvt_twin $inst]
      if {$twin eq ""} {
        continue
      }
      set was     [$inst getMaster]
      set before  [pin_slack $endpoint slack_max]
      $inst swapMaster $twin
      set after   [pin_slack $endpoint slack_max]
      set hold 1e9
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set hold [expr {min($hold, [pin_slack "$cell/[[$iterm getMTerm] getName]" slack_min])}]
        }
      }
      if {$hold < $hold_margin || $after <= $before + 0.05} {
        $inst swapMaster $was
        incr undone
        continue
      }
      incr swaps
      if {$after >= $margin} {
        incr met
        break
      }
    }
  }
  puts [format "Vt swap: %d endpoints under %.1f ps at SS, %d met, %d cells to SLVT, %d swaps taken back" \
    [llength $misses] $margin $met $swaps $undone]
  return $swaps
}

set before [worst_line "before"]
puts $before
set total 0
for {set round 0} {$round < 3} {incr round} {
  set swaps [vt_swap_round $vt_margin $vt_hold_margin]
  incr total $swaps
  if {$swaps == 0} {
    break
  }
}

write_db $build/11_1_vt_swap.odb

set report [open $build/reports/11_1_vt_swap.rpt w]
puts $report $before
puts $report [worst_line "after "]
puts $report "cells swapped to SLVT: $total"
close $report
report_checks -path_delay max -corner SS -group_path_count 3 -digits 1 >> $build/reports/11_1_vt_swap.rpt
report_checks -path_delay min -corner FF -group_path_count 3 -digits 1 >> $build/reports/11_1_vt_swap.rpt
puts [exec cat $build/reports/11_1_vt_swap.rpt]
