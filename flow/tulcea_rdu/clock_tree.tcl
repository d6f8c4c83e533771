# ==============================================================================
# clock_tree.tcl   Partition clock trunks of the top
# ==============================================================================

# The tree builder put the four partition clock pins of a clock in one
# cluster, so one buffer drove pins up to 450 um apart, around partitions
# that block M2 to M6. With global-route parasitics that net took 480 ps
# where the tree builder had counted 60, and the top's registers, balanced
# against it, missed hold at the partitions by 680 ps. The partition pins
# therefore come off before the tree is built. After it, each pin gets a
# trunk of its own from the clock port: along the strip below the
# partitions, then up the channel west of the partition to its pin, a
# buffer every 100 um. At 60 um the trunk to u_part3 took 12 stages and
# 490 ps at SS, and the 5% derate on that latency alone cost boundary paths
# about 25 ps at each edge; a BUFx12 drives 100 um of M7 at a slew of about
# 30 ps. The trunks of a clock are padded to one latency, and
# the register tree, or else the trunks, are delayed so that the top's
# registers and the partitions' registers (trunk plus the partition's
# insertion delay in its view) are clocked together (review finding R9).

set trunk_pitch  100.0
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set pad_master   [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set trunk_index  0

proc partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "rdu_part"} {
      continue
    }
    foreach name {link_clk ring_clk} {
      lappend pins [$inst findITerm $name]
    }
  }
  return [lsort -command compare_iterms $pins]
}

proc compare_iterms {a b} {
  return [string compare [iterm_name $a] [iterm_name $b]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ------------------------------------------------------------------------------
# Before the tree
# ------------------------------------------------------------------------------

proc before_tree {} {
  global partition_clocks
  set partition_clocks {}
  foreach iterm [partition_clock_pins] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[iterm_name $iterm] has no clock net"
    }
    lappend partition_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}

# ------------------------------------------------------------------------------
# After the tree
# ------------------------------------------------------------------------------

# Trunk wires are five times the minimum width on M4 and M5 (0.12 um, the
# next width that the layers' width table allows) and 0.16 um on M6 and M7.
# At minimum width each 100 um stage of the trunk to u_part3 took 57.5 ps at
# SS and 44.3 ps at FF, about 29 ps of it wire, which does not change with
# the corner, while the nearer trunks and the register tree take their delay
# in cells (24.0 and 12.9 ps a stage). A trim at SS then left u_part3's
# registers 20.7 ps after the top's at FF, and its fill inputs with +0.7 ps
# of setup and +1.4 ps of hold at global route (views of the partition's
# tree stage, 2026-12-23). With the wide rule the same trunk read 396.6 ps
# at SS and 234.0 ps at FF on global-route parasitics, where it had read
# 496.6 and 328.2, scaling between the corners as the cells do. The rule
# goes on the trunk's own segments only: with it on the trim's pad nets as
# well, the global route after the trim stopped on an edge usage of 65,446
# against 3,400 (GRT-0229).
proc trunk_rule {} {
  if {[[ord::get_db_block] findNonDefaultRule partition_trunk] eq "NULL"} {
    create_ndr -name partition_trunk -width {M4:M5 0.12 M6:M7 0.16} -spacing {M4:M5 0.048 M6:M7 0.064}
  }
}

proc new_buffer {master x y {prefix partition_trunk}} {
  global trunk_index
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master ${prefix}_$trunk_index]
  set net  [odb::dbNet_create $block ${prefix}_net_$trunk_index]
  incr trunk_index
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Points every PITCH along a path of corner points, the last point included.
proc path_points {corners pitch} {
  set points {}
  set carried 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set position [expr {$pitch - $carried}]
    while {$position < $length} {
      set fraction [expr {$position / $length}]
      lappend points [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
      set position [expr {$position + $pitch}]
    }
    set carried [expr {$length - ($position - $pitch)}]
  }
  lappend points [lindex $corners end]
  return $points
}

# Every arrival of the trunk balance is taken midway between early and late,
# as the sign-off helper takes the mean clock arrival that the port budgets
# count from. The balance of make signoff-base at 38146d2 took the trunks'
# late arrival and the latest partition register's (the view's
# max_clock_tree_path) against the top registers' midway mean; sign-off and
# flat timing then found the partitions' registers clocked well ahead of the
# top's (boundary skew 67.5 ps at TT, top to u_part0).
proc clock_arrival {pin} {
  sta::with_output_to_variable report [list report_arrival -scene SS $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $report match early late]} {
    error "no clock arrival at $pin: $report"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean register insertion of a partition clock pin at SS, which the
# partition's SS view states in a comment (flow/rdu_part/timing_model.tcl)
proc view_insertion {pin} {
  set channel [open $::env(PART_BUILD)/rdu_part_SS.lib r]
  set text [read $channel]
  close $channel
  if {![regexp "/\\* mean_register_insertion $pin (\[-0-9.\]+) \\*/" $text match value]} {
    error "no mean_register_insertion of $pin in the partition's SS view"
  }
  return $value
}

# Inserts COUNT pad buffers ahead of INST's input A.
proc pad_input {inst count} {
  set input [$inst findITerm A]
  lassign [$inst getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    set net [$input getNet]
    set pad [new_buffer $::pad_master $x $y]
    $input disconnect
    [$pad findITerm A] connect $net
    $input connect [[$pad findITerm Y] getNet]
  }
}

# Moves every load of NET but the trunks behind COUNT pad buffers at X Y.
proc pad_loads {net count x y} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![string match partition_trunk_* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {$count == 0 || [llength $loads] == 0} {
    return
  }
  set driver_net $net
  for {set k 0} {$k < $count} {incr k} {
    set pad [new_buffer $::trunk_master $x $y register_delay]
    [$pad findITerm A] connect $driver_net
    set driver_net [[$pad findITerm Y] getNet]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driver_net
  }
}

# Mean clock arrival at SS over the first 400 scan flip-flops of CLOCK
proc register_arrival {clock} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {$count >= 400 || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    sta::with_output_to_variable report [list report_arrival -scene SS "[$inst getName]/CLK"]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report match early late]} {
      continue
    }
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "no register of $clock found"
  }
  return [expr {$total / $count}]
}

proc after_tree {} {
  global partition_clocks trunk_pitch trunk_master
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set strip_y [expr {(1.08 + 6.48) / 2 * $dbu}]

  # Trunks
  set heads [dict create]
  foreach item $partition_clocks {
    lassign $item iterm net_name
    set clock [[$iterm getMTerm] getName]
    set bterm [$block findBTerm $clock]
    set port_box [$bterm getBBox]
    set port_x [expr {[$port_box xMax] + 2 * $dbu}]
    set port_y [$port_box yMin]
    set pin_box [$iterm getBBox]
    set channel_x [expr {[$pin_box xMin] - 3 * $dbu}]
    set pin_y [$pin_box yMin]
    set corners [list [list $port_x $port_y] [list $port_x $strip_y] [list $channel_x $strip_y] [list $channel_x $pin_y]]

    set net [$block findNet $net_name]
    set head ""
    foreach point [path_points $corners [expr {$trunk_pitch * $dbu}]] {
      set buffer [new_buffer $trunk_master {*}$point]
      [$buffer findITerm A] connect $net
      set net [[$buffer findITerm Y] getNet]
      trunk_rule
      assign_ndr -ndr partition_trunk -net [$net getName]
      if {$head eq ""} {
        set head $buffer
      }
    }
    $iterm connect $net
    dict set heads [iterm_name $iterm] $head
    puts "Trunk to [iterm_name $iterm]: [expr {$::trunk_index}] buffers so far"
  }
  detailed_placement
  estimate_parasitics -placement

  # One latency for the trunks of a clock, then the top's registers against
  # the partitions' registers. Pad delays are estimated, so each is measured
  # again and topped up.
  foreach clock {link_clk ring_clk} {
    set root_net ""
    foreach item $partition_clocks {
      if {[string match */$clock [iterm_name [lindex $item 0]]]} {
        set root_net [$block findNet [lindex $item 1]]
      }
    }
    set trunk_pins [dict keys [dict filter $heads key */$clock]]
    set insertion [view_insertion $clock]

    for {set round 0} {$round < 4} {incr round} {
      set arrivals [dict create]
      foreach pin $trunk_pins {
        dict set arrivals $pin [clock_arrival $pin]
      }
      set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
      set padded 0
      dict for {pin arrival} $arrivals {
        set count [expr {int(($latest - $arrival) / 30.0)}]
        if {$count > 0} {
          pad_input [dict get $heads $pin] $count
          set padded 1
        }
      }

      set registers [register_arrival $clock]
      set offset [expr {$latest + $insertion - $registers}]
      set stages [expr {int(abs($offset) / 30.0)}]
      puts [format "Clock %s round %d: trunks %.1f ps, partition insertion %.1f ps, top registers %.1f ps, offset %.1f ps, %d stages" \
        $clock $round $latest $insertion $registers $offset $stages]
      if {$stages > 0 && $offset > 0} {
        lassign [[dict get $heads [lindex $trunk_pins 0]] getLocation] x y
        pad_loads $root_net $stages $x $y
        set padded 1
      } elseif {$stages > 0} {
        foreach pin $trunk_pins {
          pad_input [dict get $heads $pin] $stages
        }
        set padded 1
      }
      if {!$padded} {
        break
      }
      detailed_placement
      estimate_parasitics -placement
    }
  }
  detailed_placement
}
