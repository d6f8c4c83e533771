# ==============================================================================
# eco_clock.tcl   Clock slew of the partition's leaf nets on extracted wires
# ==============================================================================

# The routed partition of make signoff-base at 38146d2 read 61.97 ps of clock
# slew at TT against the limit of 60 ps at three flip-flops of core queue
# 13 (u_core_out/g_queue[13].g_entry[3].entry[11]): one BUFx12 of the tree
# drives eleven gated flip-flops spread over 25 x 31 um, and the far ones see
# the wire's RC. The repair stage reads SS and FF only; the same pins read
# 67.2 ps at SS, 1.085 times their TT slew. The tree builder placed the
# leaves on estimates, so the split is made here, on the extracted wires.
#
# A leaf net whose worst clock pin reads more than CLOCK_SLEW_SS ps at SS
# (TT about 8% under it) is split: the pins on the far side of the median
# along the net's longer axis move to a copy of its driver, placed at their
# centre and fed from the driver's own input net, so both halves keep the
# same depth of the tree. A leaf with fewer than four pins has its driver
# sized up instead. A net that also drives tree buffers is left: split on
# the partition of 2026-12-23, the net of u_core_out/beat_second kept its
# leaf buffers behind 30 ps more wire at FF once routed, and the registers
# under them missed hold by 8.0 ps.
# A net that drives an inverter besides its clock pins is split among
# those clock pins alone: on the partition of 2026-12-24, one such leaf in
# u_core_out/g_queue[15] read 71.86 ps of clock slew at TT and had been left.

set clock_slew_ss 58.0

# Centre of a pin's cell in database units
proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock pins of registers and macros with their slew at SS, worst first
proc clock_pin_slews {} {
  set slews {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    lappend slews [list [get_full_name $pin] $slew]
  }
  return [lsort -real -decreasing -index 1 $slews]
}

proc leaf_split {net} {
  set block [ord::get_db_block]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] > 0} {
    puts "ECO clock: [$net getName] has no buffer driver inside, left"
    return 0
  }
  # A leaf that also drives an inverter (the inverted clock of a lockup
  # latch or a falling-edge register) keeps the inverter on its driver, and
  # only its register clock pins are split.
  set clock_sinks {}
  foreach iterm $sinks {
    set other [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend clock_sinks $iterm
    } elseif {![string match INV* $other]} {
      puts "ECO clock: [$net getName] drives $other too, left"
      return 0
    } else {
      puts "ECO clock: [$net getName] drives $other too, which stays on its driver"
    }
  }
  set sinks $clock_sinks
  set inst   [$driver getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    puts "ECO clock: [$net getName] is driven by [$master getName], left"
    return 0
  }
  if {[llength $sinks] < 4} {
    set bigger [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    if {[$master getName] eq [$bigger getName]} {
      return 0
    }
    $inst swapMaster $bigger
    puts "ECO clock: [$inst getName] sized up to BUFx16f ([llength $sinks] pins)"
    return 1
  }

  # Pins along the longer axis of their spread
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [pin_place $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set order {}
  foreach iterm $sinks {
    set place [pin_place $iterm]
    lappend order [list $iterm [lindex $place [expr {$axis - 1}]]]
  }
  set order  [lsort -integer -index 1 $order]
  set half   [expr {[llength $order] / 2}]
  set near   [lrange $order 0 [expr {$half - 1}]]
  set far    [lrange $order $half end]
  lassign [$inst getLocation] dx dy
  set driver_place [expr {$axis == 1 ? $dx : $dy}]
  # The half whose centre lies further from the driver moves.
  set near_mean [expr {[tcl::mathop::+ {*}[lmap item $near {lindex $item 1}]] / double([llength $near])}]
  set far_mean  [expr {[tcl::mathop::+ {*}[lmap item $far  {lindex $item 1}]] / double([llength $far])}]
  if {abs($near_mean - $driver_place) > abs($far_mean - $driver_place)} {
    set moved $near
  } else {
    set moved $far
  }

  set sx 0
  set sy 0
  foreach item $moved {
    lassign [pin_place [lindex $item 0]] x y
    incr sx $x
    incr sy $y
  }
  set count [llength $moved]
  set name  "[$inst getName]_split"
  set copy  [odb::dbInst_create $block $master $name]
  set out   [odb::dbNet_create $block "[$net getName]_split"]
  $out setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $out
  foreach item $moved {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $out
  }
  $copy setLocation [expr {$sx / $count}] [expr {$sy / $count}]
  $copy setPlacementStatus PLACED
  puts "ECO clock: [$net getName] split, $count of [llength $sinks] pins to $name"
  return 1
}

proc balance_clock {} {
  set nets {}
  foreach item [clock_pin_slews] {
    lassign $item name slew
    if {$slew <= $::clock_slew_ss} {
      break
    }
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  set changes 0
  foreach net $nets {
    incr changes [leaf_split $net]
  }
  puts "ECO clock: $changes leaf nets over $::clock_slew_ss ps of clock slew at SS changed"
  return $changes
}

# The five worst clock pins at SS
proc clock_report {} {
  set lines {}
  foreach item [lrange [clock_pin_slews] 0 4] {
    lassign $item name slew
    lappend lines [format "clock slew SS %.1f ps %s" $slew $name]
  }
  return $lines
}
