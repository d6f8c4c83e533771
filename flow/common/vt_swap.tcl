# ==============================================================================
# vt_swap.tcl   Threshold swaps for the last setup misses on the routed database
# ==============================================================================

# The repair stage's route moves every wire, so its last setup misses are
# seen only on its extraction. Each cell of the platform has the same
# outline and pins in every threshold flavour, so a cell swapped to its
# SLVT twin keeps its place and its wires, and the database needs no new
# route. On each path with less than MARGIN ps of setup at SS, the cells
# from the endpoint back to the launching register or input port are
# swapped one at a time, until the endpoint meets MARGIN; a swap that leaves
# any path through the cell's output under HOLD_MARGIN ps of hold slack is
# taken back, and so is one that gains the endpoint nothing. Paths with less
# than HOLD_TARGET ps of hold at FF then get the reverse, SLVT cells back to
# LVT, under MARGIN ps of setup. On a setup path the delay cells (HB*) are
# tried last, so that they keep their hold delay where other cells give the
# setup. Register, clock-gate, clock-tree and macro cells are not
# touched.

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
# The repair stage's hold delay cells leave a few endpoints within a
# picosecond or two of zero at FF; sign-off read the partition of
# 2026-12-25 0.3 ps better than the stage's own report.
set vt_hold_target 2.0
# A swap gains a few picoseconds a cell, so paths further than 60 ps under
# zero, such as the top's scan_en into the partitions, are left as they are.
set vt_reach      -60.0

proc worst_line {label} {
  set line $label
  foreach corner $::corners {
    set worst {}
    foreach delay {max min} {
      set slack 1e9
      foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {min($slack, [$end slack] * 1e12)}]
      }
      lappend worst $slack
    }
    append line [format "  %s setup %7.1f hold %7.1f" $corner {*}$worst]
  }
  return $line
}

# The twin of a combinational cell one threshold faster (towards SLVT) or
# slower (SLVT to LVT only), or "" where there is none
proc vt_twin {inst direction} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name match base vt]} {
    return ""
  }
  # RVT is not among the thresholds that the flow maps to
  # (flow/common/libraries.tcl), so the slowest twin is LVT.
  set next [dict get {faster {R L L SL SL {}} slower {SL L L {} R {}}} $direction $vt]
  if {$next eq ""} {
    return ""
  }
  if {([string match HB* $base] && $direction ne "faster") || [string match DFF* $base] || [string match SDF* $base] ||
      [string match ICG* $base] || [string match DHL* $base] || [string match DLL* $base] ||
      [string match TIE* $base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
  if {$twin eq "NULL"} {
    return ""
  }
  # A master without a Liberty cell stops the swap (a crash in
  # sta::equivCellsArcs).
  if {[llength [get_lib_cells -quiet */[$twin getName]]] == 0} {
    return ""
  }
  return $twin
}

# Cells of a data path from its endpoint back, up to the launching
# register or the input port, so that no clock-tree cell is among them. The
# cells and pins are kept as timing objects: looked up again by name, a
# name with brackets reads as a pattern.
proc path_cells {pins} {
  set cells {}
  foreach pin [lrange [lreverse $pins] 1 end] {
    if {[get_property $pin is_port] || [get_property $pin is_register_clock]} {
      break
    }
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]] > 0} {
      break
    }
    lappend cells $cell
  }
  return $cells
}

# Worst slack of the paths to or through a pin, in ps, from enumerated
# paths as report_checks reads them. Setup is read at SS and hold at FF.
proc pin_slack {pin kind {through 0}} {
  if {$kind eq "slack_max"} {
    set options {-path_delay max -corner SS}
  } else {
    set options {-path_delay min -corner FF}
  }
  set where [expr {$through ? "-through" : "-to"}]
  set slack 1e9
  foreach end [find_timing_paths {*}$options $where $pin -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {min($slack, [$end slack] * 1e12)}]
  }
  return $slack
}

# Worst slack of the paths through a cell's outputs
proc output_slack {cell kind} {
  set slack 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [expr {min($slack, [pin_slack $pin $kind 1])}]
  }
  return $slack
}

proc vt_swap_round {margin hold_margin} {
  set block [ord::get_db_block]
  set ends [find_timing_paths -path_delay max -corner SS -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $margin -slack_min $::vt_reach]
  # Every path is read before any other query, which would free it.
  set misses {}
  foreach end $ends {
    lappend misses [list [$end pin] [path_cells [[$end path] pins]]]
  }
  set swaps 0
  set undone 0
  set met 0
  foreach miss $misses {
    lassign $miss endpoint cells
    # Delay cells come last, so that a path keeps its hold delay where other
    # cells can give the setup.
    set others {}
    set delay_cells {}
    foreach cell $cells {
      if {[string match HB* [[[sta::sta_to_db_inst $cell] getMaster] getName]]} {
        lappend delay_cells $cell
      } else {
        lappend others $cell
      }
    }
    set cells [concat $others $delay_cells]
    if {[pin_slack $endpoint slack_max] >= $margin} {
      incr met
      continue
    }
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst isBlock] || [$inst getPlacementStatus] eq "FIRM"} {
        continue
      }
      set twin [vt_twin $inst faster]
      if {$twin eq ""} {
        continue
      }
      set was     [$inst getMaster]
      set before  [pin_slack $endpoint slack_max]
      $inst swapMaster $twin
      set after   [pin_slack $endpoint slack_max]
      set hold    [output_slack $cell slack_min]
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

# Hold: on each path under HOLD_TARGET ps of hold slack at FF, the SLVT cells
# from the endpoint back are swapped to LVT one at a time, until the endpoint meets HOLD_TARGET; a swap that
# leaves any path through the cell's output under MARGIN ps of setup slack
# is taken back, and so is one that gains the endpoint nothing.
proc vt_hold_round {target margin} {
  set block [ord::get_db_block]
  set ends [find_timing_paths -path_delay min -corner FF -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $target]
  set misses {}
  foreach end $ends {
    lappend misses [list [$end pin] [path_cells [[$end path] pins]]]
  }
  set swaps 0
  set undone 0
  set met 0
  foreach miss $misses {
    lassign $miss endpoint cells
    if {[pin_slack $endpoint slack_min] >= $target} {
      incr met
      continue
    }
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst isBlock] || [$inst getPlacementStatus] eq "FIRM"} {
        continue
      }
      set twin [vt_twin $inst slower]
      if {$twin eq ""} {
        continue
      }
      set was    [$inst getMaster]
      set before [pin_slack $endpoint slack_min]
      $inst swapMaster $twin
      set after  [pin_slack $endpoint slack_min]
      set setup  [output_slack $cell slack_max]
      if {$setup < $margin || $after <= $before + 0.05} {
        $inst swapMaster $was
        incr undone
        continue
      }
      incr swaps
      if {$after >= $target} {
        incr met
        break
      }
    }
  }
  puts [format "Vt swap: %d endpoints under %.1f ps of hold at FF, %d met, %d cells from SLVT to LVT, %d swaps taken back" \
    [llength $misses] $target $met $swaps $undone]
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

set hold_swaps 0
for {set round 0} {$round < 3} {incr round} {
  set swaps [vt_hold_round $vt_hold_target $vt_margin]
  incr hold_swaps $swaps
  if {$swaps == 0} {
    break
  }
}

write_db $build/11_1_vt_swap.odb

set report [open $build/reports/11_1_vt_swap.rpt w]
puts $report $before
puts $report [worst_line "after "]
puts $report "cells swapped to SLVT for setup: $total"
puts $report "cells swapped from SLVT to LVT for hold: $hold_swaps"
close $report
report_checks -path_delay max -corner SS -group_path_count 3 -digits 1 >> $build/reports/11_1_vt_swap.rpt
report_checks -path_delay min -corner FF -group_path_count 3 -digits 1 >> $build/reports/11_1_vt_swap.rpt
puts [exec cat $build/reports/11_1_vt_swap.rpt]
