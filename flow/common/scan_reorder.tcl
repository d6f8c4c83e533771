# ==============================================================================
# scan_reorder.tcl   Scan chains reordered by clock tree leaf
# ==============================================================================

# The stitch orders the flip-flops by placement alone, so neighbours on a
# chain often hang on different leaves of the tree, whose clocks differ by
# tens of ps at FF, and hold repair filled those shift paths with delay
# cells. Each clock domain is therefore regrouped by the net on the CLK pins
# (a tree leaf or a clock gate output) and cut again into its chains, which
# keep their ports and lengths.

set reorder_block [ord::get_db_block]
set reorder_dbu   [$reorder_block getDbUnitsPerMicron]
set group_band    [expr {int(10.8 * $reorder_dbu)}]

proc scan_flop {inst} {
  return [string match SDFHx?_ASAP7_75t_* [[$inst getMaster] getName]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

# Walks chain INDEX back from its scan_out port. Returns the net that feeds
# the first stage, the input pin of the scan_out buffer and the stages,
# scan_in end first.
proc traced_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set tail NULL
  set stages {}
  set seen [dict create]
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      error "chain $index: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[scan_flop $inst] && [[$driver getMTerm] getName] eq "QN"} {
      if {[dict exists $seen [$inst getName]]} {
        error "chain $index loops at [$inst getName]"
      }
      dict set seen [$inst getName] 1
      set stages [linsert $stages 0 $inst]
      set net [[$inst findITerm SI] getNet]
      if {$net eq "NULL"} {
        error "chain $index: SI of [$inst getName] is open"
      }
    } elseif {$tail eq "NULL" && [llength $stages] == 0 && [string match BUF* [[$inst getMaster] getName]]} {
      set tail [$inst findITerm A]
      set net [$tail getNet]
    } else {
      break
    }
  }
  if {$tail eq "NULL" || [llength $stages] == 0} {
    error "chain $index: no scan_out buffer or no stage found"
  }
  return [list $net $tail $stages]
}

proc read_listing {path} {
  set channel [open $path r]
  set lines [split [read $channel] "\n"]
  close $channel
  set chains {}
  set index -1
  foreach line $lines {
    if {[regexp {^chain (\d+) (\S+) } $line match index clock]} {
      dict set chains $index clock $clock
      dict set chains $index parts {}
      dict set chains $index stages {}
    } elseif {[regexp {^part (\S+)$} $line match part] && $index >= 0} {
      dict with chains $index {
        lappend parts $part
      }
    } elseif {[regexp {^ff (\S+)$} $line match stage] && $index >= 0} {
      dict with chains $index {
        lappend stages $stage
      }
    } elseif {$line ne "" && ![string match #* $line]} {
      error "$path: cannot read '$line'"
    }
  }
  return $chains
}

# The listing gives each chain's clock and, at the top, the partitions that
# it passes. The stages come from the database. A second run of the tree stage
# reads a listing already reordered, so the stages are compared by domain.
set listing_path $build/scan_chains.txt
set listing [read_listing $listing_path]
set traced  [dict create]
set domains [dict create]
set listed  [dict create]
set found   [dict create]
foreach index [lsort -integer [dict keys $listing]] {
  set clock [dict get $listing $index clock]
  set chain [traced_chain $index]
  dict set traced $index $chain
  dict lappend domains $clock $index
  dict lappend listed $clock {*}[dict get $listing $index stages]
  foreach inst [lindex $chain 2] {
    dict lappend found $clock [$inst getName]
  }
}
dict for {clock indices} $domains {
  if {[lsort [dict get $listed $clock]] ne [lsort [dict get $found $clock]]} {
    error "$clock chains in the database do not hold the stages of $listing_path"
  }
}

# ------------------------------------------------------------------------------
# Order within each clock domain
# ------------------------------------------------------------------------------

proc serpentine_order {items band} {
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set row [expr {int($y) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $payload]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Nearest neighbour walk through INSTS from the point X Y
proc nearest_walk {insts x y} {
  set pending {}
  foreach inst $insts {
    lappend pending [list {*}[$inst getLocation] $inst]
  }
  set order {}
  while {[llength $pending]} {
    set best 0
    set best_distance ""
    set k 0
    foreach item $pending {
      lassign $item ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
      incr k
    }
    lassign [lindex $pending $best] x y inst
    set pending [lreplace $pending $best $best]
    lappend order $inst
  }
  return $order
}

proc split_even {items count} {
  set runs {}
  set total [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last  [expr {($i + 1) * $total / $count - 1}]
    lappend runs [lrange $items $first $last]
  }
  return $runs
}

# Leaf changes and SI wire length (Manhattan, cell to cell) along a run
proc run_figures {run} {
  set changes 0
  set length 0
  set previous ""
  foreach inst $run {
    if {$previous ne ""} {
      if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
        incr changes
      }
      lassign [$inst getLocation] x y
      lassign [$previous getLocation] px py
      set length [expr {$length + abs($x - $px) + abs($y - $py)}]
    }
    set previous $inst
  }
  return [list $changes $length]
}

set runs [dict create]
dict for {clock indices} $domains {
  set before_changes 0
  set before_length  0
  set groups [dict create]
  foreach index $indices {
    set stages [lindex [dict get $traced $index] 2]
    lassign [run_figures $stages] changes length
    incr before_changes $changes
    set before_length [expr {$before_length + $length}]
    foreach inst $stages {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
  }

  set centres {}
  dict for {leaf members} $groups {
    set sx 0.0
    set sy 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set count [llength $members]
    lappend centres [list [expr {$sx / $count}] [expr {$sy / $count}] $leaf]
  }

  set order {}
  set x [[$reorder_block getCoreArea] xMin]
  set y [[$reorder_block getCoreArea] yMin]
  foreach leaf [serpentine_order $centres $group_band] {
    set walk [nearest_walk [dict get $groups $leaf] $x $y]
    lassign [[lindex $walk end] getLocation] x y
    lappend order {*}$walk
  }

  set after_changes 0
  set after_length  0
  foreach index $indices run [split_even $order [llength $indices]] {
    dict set runs $index $run
    lassign [run_figures $run] changes length
    incr after_changes $changes
    set after_length [expr {$after_length + $length}]
  }
  puts [format "Scan reorder %s: %d stages on %d leaves in %d chains, leaf changes %d -> %d, SI wire %.0f -> %.0f um" \
    $clock [llength $order] [dict size $groups] [llength $indices] $before_changes $after_changes \
    [expr {double($before_length) / $reorder_dbu}] [expr {double($after_length) / $reorder_dbu}]]
}

# ------------------------------------------------------------------------------
# Restitching
# ------------------------------------------------------------------------------

# Each SI goes on the QN net of its new predecessor and the scan_out buffer
# on the last stage's QN net. Every stage keeps its QN net, which may carry
# functional loads too.
dict for {index run} $runs {
  lassign [dict get $traced $index] net tail
  foreach inst $run {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $net
}

dict for {index run} $runs {
  lassign [traced_chain $index] net tail stages
  if {$stages ne $run} {
    error "chain $index does not read back in its new order"
  }
  if {$net ne [lindex [dict get $traced $index] 0]} {
    error "chain $index no longer starts at its scan_in source"
  }
}

set channel [open $listing_path w]
puts $channel "# generated by flow/common/scan_reorder.tcl from $build/7_stitch.odb"
foreach index [lsort -integer [dict keys $runs]] {
  set run [dict get $runs $index]
  puts $channel "chain $index [dict get $listing $index clock] scan_in\[$index\] scan_out\[$index\] [llength $run]"
  foreach part [dict get $listing $index parts] {
    puts $channel "part $part"
  }
  foreach inst $run {
    puts $channel "ff [$inst getName]"
  }
}
close $channel
