# ==============================================================================
# scan_stitch.tcl   Scan chains stitched by placement, one clock a chain
# ==============================================================================
#
# Reads the placed database, where every scan flip-flop still has SI on its
# own D net (scan_swap.tcl), and stitches SCAN_CHAINS chains:
#
#   - chains 0 to 6 hold the link_clk flip-flops, chain 7 the ring_clk ones,
#     so that no chain changes clock;
#   - the first stage of each two-stage synchronizer (instance */*sync/stage1*)
#     stays off the chains, so that its output feeds its second stage alone and
#     no chain ends on it; the reset synchronizers have no scan twin;
#   - the flip-flops of each clock are ordered along a serpentine of bands
#     5.4 um high and cut into chains of equal length;
#   - at the top, chain i first runs through the four partitions in their RTL
#     order (the nets between them come from the RTL) and continues from the
#     last partition's scan_out[i] through the top's own flip-flops.
#
# SDFHx1 has only QN, so the chains invert at every stage. The order is
# written to scan_chains.txt beside the database, for the shift simulation,
# and the clock tree stage reorders the chains by leaf and rewrites it
# (scan_reorder.tcl):
#
#   chain INDEX CLOCK SCAN_IN SCAN_OUT LENGTH
#   part INSTANCE                    (top only, in chain order)
#   ff INSTANCE                      (LENGTH lines, scan_in end first)

set build  $::env(BUILD_DIR)
set design $::env(DESIGN)

read_db $build/6_detail_place.odb

set db     [ord::get_db]
set block  [ord::get_db_block]
set chains 8
set band   [expr {int(5.4 * [$block getDbUnitsPerMicron])}]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]

# ------------------------------------------------------------------------------
# Clock of each flip-flop
# ------------------------------------------------------------------------------

# Walks from a clock pin back through clock gates and buffers to the port.
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    if {$next eq ""} {
      error "no clock port behind net [$net getName]"
    }
    set net $next
  }
  error "clock of net [$net getName] not found within 16 stages"
}

set members(link_clk) {}
set members(ring_clk) {}
set kept_off {}
foreach inst [$block getInsts] {
  if {![string match SDFHx?_ASAP7_75t_* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match *sync/stage1* [$inst getName]]} {
    lappend kept_off [$inst getName]
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists members($clock)]} {
    error "flip-flop [$inst getName] is clocked by $clock"
  }
  lappend members($clock) $inst
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Splits an ordered list into COUNT runs of equal length.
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

set runs [concat [split_even [serpentine $members(link_clk) $band] 7] \
                 [split_even [serpentine $members(ring_clk) $band] 1]]
set clocks {link_clk link_clk link_clk link_clk link_clk link_clk link_clk ring_clk}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A buffer placed at a pin, legalized later
proc add_buffer {name from_net to_net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer $name]
  [$inst findITerm A] connect $from_net
  [$inst findITerm Y] connect $to_net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net that feeds chain i's first stage
proc chain_source {i} {
  global design block
  if {$design eq "rdu_part"} {
    set port [$block findBTerm "scan_in\[$i\]"]
    set net  [$port getNet]
    set fed  [odb::dbNet_create $block "scan_in_buffered\[$i\]"]
    lassign [port_location $port] x y
    add_buffer "scan_in_buffer_$i" $net $fed $x $y
    return $fed
  }
  # At the top, the chain comes out of the last partition.
  set part [$block findInst u_part3]
  return [output_net $part "scan_out\[$i\]"]
}

# Chain i's last net drives scan_out[i] through a buffer of its own; the tie
# cell or buffer that held the port low goes.
proc chain_sink {i net} {
  global block
  set port [$block findBTerm "scan_out\[$i\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set input [$inst findITerm A]
    set tied [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    if {$tied eq "NULL" || [llength [$tied getBTerms]] > 0} {
      continue
    }
    # A tie cell left with no load goes too.
    set loads 0
    foreach other [$tied getITerms] {
      if {![$other isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach other [$tied getITerms] {
        odb::dbInst_destroy [$other getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  lassign [port_location $port] x y
  add_buffer "scan_out_buffer_$i" $net $port_net $x $y
}

set listing [open $build/scan_chains.txt w]
puts $listing "# generated by flow/common/scan_stitch.tcl from $build/6_detail_place.odb"
set stitched 0
for {set i 0} {$i < $chains} {incr i} {
  set run [lindex $runs $i]
  if {[llength $run] == 0} {
    error "chain $i has no flip-flop"
  }
  set net [chain_source $i]
  puts $listing "chain $i [lindex $clocks $i] scan_in\[$i\] scan_out\[$i\] [llength $run]"
  if {$design ne "rdu_part"} {
    foreach part {u_part0 u_part1 u_part2 u_part3} {
      puts $listing "part $part"
    }
  }
  foreach inst $run {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $inst QN]
    puts $listing "ff [$inst getName]"
    incr stitched
  }
  chain_sink $i $net
}
close $listing

global_connect
detailed_placement
check_placement -verbose

puts "Stitched $stitched flip-flops into $chains chains; [llength $kept_off] synchronizer first stages kept off: $kept_off"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Each chain is read back from the database: every stage's SI is on the QN
# net of the stage before it, and every scan flip-flop but the synchronizers'
# first stages is on exactly one chain.
set on_chain 0
for {set i 0} {$i < $chains} {incr i} {
  set previous ""
  foreach inst [lindex $runs $i] {
    set si_net [[$inst findITerm SI] getNet]
    if {$previous ne "" && $si_net ne [[$previous findITerm QN] getNet]} {
      error "chain $i is broken at [$inst getName]"
    }
    set previous $inst
    incr on_chain
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFHx?_ASAP7_75t_* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$on_chain + [llength $kept_off] != $scan_flops} {
  error "$on_chain flip-flops on chains and [llength $kept_off] kept off, of $scan_flops"
}

write_db $build/7_stitch.odb
