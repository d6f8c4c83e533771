# ==============================================================================
# global_route.tcl   Trunk balance of the top on global-route parasitics
# ==============================================================================

# The clock-tree stage balances the partition clock trunks and the top's
# register tree on placement parasitics. At global route those moved apart:
# on the views of the partition's tree stage the trunk to u_part0 read 472 ps
# at SS where placement had given 540, and the top's registers 880 ps where
# placement had given 858, so the partitions' registers were clocked 80 ps
# ahead of the top's and the core ready inputs missed setup by 107 ps. This
# stage measures both again on global-route parasitics and trims them: each
# trunk up to the latest, then the register tree or all trunks, so that the
# top's mean register arrival equals the trunk latency plus the partition's
# insertion delay in its SS view (review finding R9).

source flow/tulcea_rdu/clock_tree.tcl

# New trim buffers are numbered on from the tree stage's.
set trunk_index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(?:partition_trunk|register_delay)_([0-9]+)$} [$inst getName] match index]} {
    set trunk_index [expr {max($trunk_index, $index + 1)}]
  }
}
# Delay of one pad ahead of a trunk head (BUFx4) and of one stage ahead of
# the register tree (BUFx12) at SS, as measured on global-route parasitics
set pad_step   26.0
set stage_step 23.0

# The trunk head of a partition clock pin: the first buffer after the root.
proc trunk_head {iterm root_net} {
  set net [$iterm getNet]
  set head ""
  for {set guard 0} {$guard < 200} {incr guard} {
    if {$net eq $root_net} {
      return $head
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "no trunk driver on [$net getName] behind [iterm_name $iterm]"
    }
    set head $driver
    set net [[$driver findITerm A] getNet]
  }
  error "no root net behind [iterm_name $iterm]"
}

# The net that the tree stage hung every trunk head and the register tree on
proc root_net {clock} {
  set bterm [[ord::get_db_block] findBTerm $clock]
  if {$bterm eq "NULL"} {
    error "no port $clock"
  }
  return [$bterm getNet]
}

# Trunk arrivals, the top's mean register arrival and their offset at SS
proc trunk_balance {clock} {
  set arrivals [dict create]
  foreach iterm [partition_clock_pins] {
    if {[[$iterm getMTerm] getName] eq $clock} {
      dict set arrivals [iterm_name $iterm] [clock_arrival [iterm_name $iterm]]
    }
  }
  set latest    [tcl::mathfunc::max {*}[dict values $arrivals]]
  set insertion [view_insertion $clock]
  set registers [mean_clock_arrival $clock SS]
  set offset    [expr {$latest + $insertion - $registers}]
  puts [format "Trunks of %s: %s; latest %.1f ps, partition insertion %.1f ps, top registers %.1f ps, offset %.1f ps" \
    $clock [join [lmap {pin arrival} $arrivals {format "%s %.1f" $pin $arrival}] ", "] \
    $latest $insertion $registers $offset]
  return [list $arrivals $latest $offset]
}

# One trim from the measured figures. Rerouting after each step moved the
# figures by up to 50 ps between rounds on the views of the partition's
# tree stage, so the trim is worked out once and measured after. With KEPT
# given, the register tree takes only whole stages that leave at least that
# offset, so that the top's mean clock arrival, which its port budgets count
# from, moves no later than needed.
proc trim_trunks {{kept ""}} {
  global pad_step stage_step
  set plan {}
  foreach clock {link_clk ring_clk} {
    lappend plan $clock [trunk_balance $clock]
  }
  set changes 0
  foreach {clock balance} $plan {
    lassign $balance arrivals latest offset
    set root [root_net $clock]
    set heads {}
    dict for {pin arrival} $arrivals {
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      set head [trunk_head $iterm $root]
      lappend heads $head
      set count [expr {int(round(($latest - $arrival) / $pad_step))}]
      if {$count > 0} {
        pad_input $head $count
        incr changes $count
      }
    }
    if {$offset > 0} {
      if {$kept eq ""} {
        set stages [expr {int(round($offset / $stage_step))}]
      } else {
        set stages [expr {int(floor(($offset - $kept) / $stage_step))}]
      }
      if {$stages > 0} {
        lassign [[lindex $heads 0] getLocation] x y
        pad_loads $root $stages $x $y
        incr changes $stages
      }
    } else {
      set count [expr {int(round(-$offset / $pad_step))}]
      if {$count > 0} {
        foreach head $heads {
          pad_input $head $count
          incr changes $count
        }
      }
    }
  }
  return $changes
}

# The new buffers are legalised and the design routed again in full, since
# figures measured inside incremental routing moved. After cells are added
# to a design with global-route parasitics, the resizer stops at EST-0104
# (inconsistent parasitics state) unless the parasitics are estimated from
# placement once before they are estimated from global routing again.
proc after_global_route {} {
  set changes [trim_trunks]
  puts "Trunk trim: $changes buffers"
  if {$changes == 0} {
    return
  }
  detailed_placement
  global_route -congestion_iterations 100 -allow_congestion \
    -congestion_report_file $::build/reports/9_congestion.rpt
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  foreach clock {link_clk ring_clk} {
    trunk_balance $clock
  }
}

# ------------------------------------------------------------------------------
# Hold misses that repair leaves
# ------------------------------------------------------------------------------

# On the views of the partition's tree stage, hold repair left the link input
# registers up to 21 ps short at FF (RSZ-0064) while their setup at SS had
# 73 ps: they are clocked 60 to 90 ps after the register that the input
# delay counts from. Each gets a delay cell of its own.
source flow/common/hold_touchup.tcl

# One round, in a session of its own after hold repair (step 2 of the
# stage): the next session legalises the cells and routes them.
proc after_hold_repair {} {
  insert_touchups [hold_touchups 8]
}
