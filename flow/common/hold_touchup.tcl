# ==============================================================================
# hold_touchup.tcl   Delay cells on the hold misses that repair leaves
# ==============================================================================

# repair_timing -hold leaves some endpoints alone (RSZ-0064), even where
# their setup slack has room. Each such endpoint of a register gets one HB
# delay cell ahead of its data pin, the smallest whose delay at FF covers the
# miss, or else the largest that the endpoint's setup slack at SS still
# holds: 2.3 times its FF delay (HB4 took 37 ps at FF and 81 at SS) with
# 5 ps to spare. The caller legalises and reroutes.

set touchup_cells {
  {HB1xp67_ASAP7_75t_L 12.0}
  {HB2xp67_ASAP7_75t_L 20.0}
  {HB3xp67_ASAP7_75t_L 28.0}
  {HB4xp67_ASAP7_75t_L 36.0}
}

# Delay cells are numbered on from any that an earlier round left.
set touchup_index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold_touchup_([0-9]+)$} [$inst getName] match index]} {
    set touchup_index [expr {max($touchup_index, $index + 1)}]
  }
}

# The hold misses within MARGIN ps at FF on register inputs, each as
# {pin cell}, with the delay cell for it; those whose setup can't take the
# smallest are counted and left.
proc hold_touchups {margin {limit 2000}} {
  # find_timing_paths reads its slack bound in the SDC's unit (ps); the
  # path ends give their slack in seconds.
  set ends [find_timing_paths -path_delay min -corner FF -group_path_count $limit \
    -endpoint_path_count 1 -slack_max $margin]
  set misses {}
  foreach end $ends {
    lappend misses [list [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
  }
  set plan {}
  set skipped 0
  foreach miss $misses {
    lassign $miss name slack
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      incr skipped
      continue
    }
    set deficit [expr {$margin - $slack}]
    set setup   [get_property $pin slack_max]
    set cell ""
    foreach item $::touchup_cells {
      lassign $item master delay
      if {2.3 * $delay + 5 > $setup} {
        break
      }
      set cell $master
      if {$delay >= $deficit} {
        break
      }
    }
    if {$cell eq ""} {
      incr skipped
      continue
    }
    lappend plan [list $name $cell]
  }
  puts "Hold touch-up: [llength $misses] endpoints within $margin ps at FF, [llength $plan] delay cells, $skipped left"
  return $plan
}

# Puts each planned delay cell ahead of its pin, at the pin's cell.
proc insert_touchups {plan} {
  set block [ord::get_db_block]
  foreach item $plan {
    lassign $item name cell
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set net [$iterm getNet]
    set buffer_name "hold_touchup_$::touchup_index"
    incr ::touchup_index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $buffer_name]
    set output [odb::dbNet_create $block ${buffer_name}_net]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
