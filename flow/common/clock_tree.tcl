# ==============================================================================
# clock_tree.tcl   Clock trees, then setup and hold repair on the built trees
# ==============================================================================

set build  $::env(BUILD_DIR)
set design $::env(DESIGN)

source flow/common/corners.tcl
read_db $build/7_stitch.odb

# A level may pad its cells for pin access (flow/DESIGN/placement.tcl).
set gpl_padding {}
if {[file exists flow/$design/placement.tcl]} {
  source flow/$design/placement.tcl
}
source flow/common/dont_use.tcl
source flow/common/parasitics.tcl

set scan_en_free 1
read_sdc flow/$design/func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Register-file clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, which clocks them well
# before the flip-flops around them. Their clock pins come off before the tree
# is built and go on the nearest leaf of their own branch after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend sram_clocks [list $iterm $net]
      $iterm disconnect
    }
  }
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# A level may take clock pins off the tree and drive them on its own.
if {[file exists flow/$design/clock_tree.tcl]} {
  source flow/$design/clock_tree.tcl
  before_tree
}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# The leaves of a branch are the nets that drive flip-flop clock pins, below
# the net that the register file had. Dummy loads of the tree builder drive
# nothing.
proc branch_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_flop 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(SDF|DFF)} $name]} {
        set drives_flop 1
      }
    }
    if {$drives_flop} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Each register file gets a leaf buffer of its own beside its clock pins, fed
# from the net above the nearest flip-flop leaf. Hung on that leaf directly,
# its two 25 fF pins and up to 50 um of wire clocked it 120 ps after the
# flip-flops at SS, and hold repair then filled its setup-critical inputs
# with delay cells.
set leaf_master  [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sram_index  0
set sram_nets   [dict create]
foreach item $sram_clocks {
  lassign $item iterm net
  dict lappend sram_nets [[$iterm getInst] getName] $item
}
dict for {name items} $sram_nets {
  lassign [lindex $items 0] iterm net
  set sram [$iterm getInst]
  set pin_box [$iterm getBBox]
  set x [$pin_box xMin]
  set y [$pin_box yMin]

  set best ""
  set best_distance ""
  foreach leaf [branch_leaves $net] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no flip-flop leaf below [$net getName] for $name"
  }

  # A copy of the tree buffer above that leaf, beside it and on the same
  # input, drives the register file's buffers alone. Hung on that buffer's
  # own output, their 90 um of wire (43 x 84 um on the partition) put its
  # slew at 77.9 ps at TT against 60 ps, since no tree buffer of that level
  # is near the data buffer's register files.
  set branch [net_driver [[[net_driver $best] findITerm A] getNet]]
  lassign [$branch getLocation] fx fy
  set feed   [odb::dbInst_create $block [$branch getMaster] sram_clkfeed_$sram_index]
  set parent [odb::dbNet_create $block sram_clk_feed_$sram_index]
  $parent setSigType CLOCK
  [$feed findITerm A] connect [[$branch findITerm A] getNet]
  [$feed findITerm Y] connect $parent
  $feed setLocation $fx $fy
  $feed setPlacementStatus PLACED

  # Beside the pins, on the side of the macro edge that they sit on
  set sram_box [$sram getBBox]
  if {$x - [$sram_box xMin] < [$sram_box xMax] - $x} {
    set bx [expr {[$sram_box xMin] - 2 * $dbu}]
  } else {
    set bx [expr {[$sram_box xMax] + $dbu}]
  }

  # The read clock (rclk) takes the leaf's parent through one buffer, as a
  # leaf does. The write clock (wclk) takes it through one more stage, placed
  # on purpose: the write data come through the staging slots' wide select
  # and arrive late in the cycle, while the register files ask 50 ps of setup
  # with a 10% derate. The later write clock gives that path one buffer delay
  # (about 30 ps at SS), which the hold repair below pays back on the write
  # data's short paths, where there is room.
  set buffer [odb::dbInst_create $block $leaf_master sram_clkbuf_$sram_index]
  set output [odb::dbNet_create $block sram_clk_$sram_index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED

  set delay  [odb::dbInst_create $block $delay_master sram_wclkdly_$sram_index]
  set middle [odb::dbNet_create $block sram_wclk_mid_$sram_index]
  $middle setSigType CLOCK
  [$delay findITerm A] connect $parent
  [$delay findITerm Y] connect $middle
  $delay setLocation $bx [expr {$y - 2 * $dbu}]
  $delay setPlacementStatus PLACED

  set write  [odb::dbInst_create $block $leaf_master sram_wclkbuf_$sram_index]
  set wnet   [odb::dbNet_create $block sram_wclk_$sram_index]
  $wnet setSigType CLOCK
  [$write findITerm A] connect $middle
  [$write findITerm Y] connect $wnet
  $write setLocation $bx [expr {$y - $dbu}]
  $write setPlacementStatus PLACED

  foreach item $items {
    set pin [lindex $item 0]
    if {[[$pin getMTerm] getName] eq "wclk"} {
      $pin connect $wnet
    } else {
      $pin connect $output
    }
  }
  puts "Register file $name on sram_clk_$sram_index, fed beside [$branch getName] from [[[$branch findITerm A] getNet] getName]"
  incr sram_index
}

# ------------------------------------------------------------------------------
# Scan chains along the tree
# ------------------------------------------------------------------------------

source flow/common/scan_reorder.tcl

if {[info procs after_tree] ne ""} {
  set_propagated_clock [all_clocks]
  after_tree
}

# ------------------------------------------------------------------------------
# Repair on the built tree
# ------------------------------------------------------------------------------

# The constraints are read once the built tree's wires are estimated: each
# port budget counts from the register nearest the mean clock arrival when
# they are read (as in the repair stage, flow/common/eco.tcl).
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc flow/$design/func.sdc
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100

# Every scan shift path and every register-file input needs hold repair (the
# register files ask 50 ps at each corner). The HB delay cells give that delay
# in one cell where a buffer chain takes four, so hold repair alone may use
# them. The margin covers the partition's hold being a few ps worse in flat
# timing than alone.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 8 -max_buffer_percent 40
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/8_clock_tree.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set report_file $build/reports/8_clock_tree.rpt
set report [open $report_file w]
foreach corner $corners {
  puts $report [format "%-3s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
}
close $report
report_clock_skew -setup -digits 1 >> $report_file
report_clock_skew -hold -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
puts [exec cat $report_file]
