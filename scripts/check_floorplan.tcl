# ==============================================================================
# check_floorplan.tcl   Placed level held to its floorplan targets
# ==============================================================================

set database $::env(CHECK_DB)
read_db $database

set block  [ord::get_db_block]
set design [$block getName]
set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL $text"
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Rectangles are lists {x_min y_min x_max y_max} in database units.
proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  return [expr {$a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top}]
}

# ------------------------------------------------------------------------------
# Level targets
# ------------------------------------------------------------------------------

# Signal layers and the supply layers above them, the utilization window, and
# the side of every port as patterns on its name.
if {$design eq "rdu_part"} {
  set top_signal_layer 6
  set top_supply_layer 6
  set utilization_window {45 60}
  set sides {
    west  {fwd_in* credit_out* ring_fwd_in_* ring_ret_out_* link_clk ring_clk link_rst_n ring_rst_n scan_*}
    east  {fwd_out* credit_in* ring_fwd_out_* ring_ret_in_*}
    north {core_*}
    south {fill_* wbn_*}
  }
} elseif {$design eq "tulcea_rdu"} {
  set top_signal_layer 7
  set top_supply_layer 9
  set utilization_window {}
  set sides {
    west  {link_* ring_*}
    north {core*}
    south {fill* wbn* scan_*}
  }
} else {
  error "no floorplan targets for $design"
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
puts [format "outline %.2f x %.2f um" $die_width $die_height]

# Outline, core and pins frozen at the RTL freeze
source flow/common/frozen.tcl
foreach {key box} [list die $die core $core] {
  set found [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  foreach value $found frozen_value $frozen($design,$key) {
    if {abs($value - $frozen_value) > 0.0005} {
      fault [format "%s box {%s} differs from the frozen {%s}" $key \
        [join [lmap v $found {format %.3f $v}]] $frozen($design,$key)]
      break
    }
  }
}

if {[file exists flow/$design/pins.tcl]} {
  set frozen_pins 0
  set channel [open flow/$design/pins.tcl r]
  while {[gets $channel line] >= 0} {
    if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$} \
          $line -> name layer x y width height]} {
      if {[string match place_pin* $line]} {
        error "unparsed line in flow/$design/pins.tcl: $line"
      }
      continue
    }
    incr frozen_pins
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
      fault "frozen pin $name is missing"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set placed [list [[$box getTechLayer] getName] \
      [format %.4f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
      [format %.4f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
    if {$placed ne [list $layer $x $y]} {
      fault "pin $name at {$placed}, frozen at {$layer $x $y}"
    }
  }
  close $channel
  puts "frozen pins compared: $frozen_pins"
  if {$frozen_pins == 0} {
    fault "flow/$design/pins.tcl holds no pin"
  }
}

if {$design eq "rdu_part" && abs($die_height / $die_width - 1.5) > 0.001} {
  fault [format "outline %.2f x %.2f um is not 2:3 with the tall side north to south" $die_width $die_height]
}

set occupied 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set occupied [expr {$occupied + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100 * $occupied / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f %%" $utilization]

if {[llength $utilization_window]} {
  lassign $utilization_window low high
  if {$utilization < $low || $utilization > $high} {
    fault [format "utilization %.1f %% is outside %s to %s %%" $utilization $low $high]
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set srams      {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fakeregfile_* [$master getName]]} {
    lappend srams $inst
  } elseif {[$master getName] eq "rdu_part"} {
    lappend partitions $inst
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fault "macro [$inst getName] is not fixed"
  }
}

# Every SRAM pin is on the macro's west edge. A macro stays upright, turned
# only about the vertical axis, and keeps a channel of at least 8 um on its
# pin side, inside the core and free of other macros.
foreach inst $srams {
  set name   [$inst getName]
  set orient [$inst getOrient]
  set box    [$inst getBBox]
  if {$orient ni {R0 MY}} {
    fault "SRAM $name is placed $orient, not upright"
    continue
  }
  set reach [expr {8 * $dbu}]
  if {$orient eq "R0"} {
    set channel [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  }
  if {[lindex $channel 0] < [$core xMin] || [lindex $channel 2] > [$core xMax]} {
    fault "SRAM $name has no 8 um channel inside the core on its pin side"
  }
  foreach other [concat $srams $partitions] {
    if {$other ne $inst && [overlap $channel [rect [$other getBBox]]]} {
      fault "SRAM $name has [$other getName] in its pin-side channel"
    }
  }
}

# Rows of the partition: data buffer SRAMs under the north edge, tracker
# SRAMs above the south edge, each row at one height.
if {$design eq "rdu_part"} {
  foreach {master edge} {fakeregfile_128x64 north fakeregfile_64x64 south} {
    set heights {}
    foreach inst $srams {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set box [$inst getBBox]
      lappend heights [$box yMin]
      if {$edge eq "north" && [$core yMax] - [$box yMax] > $dbu} {
        fault "data buffer SRAM [$inst getName] is not under the north edge"
      }
      if {$edge eq "south" && [$box yMin] - [$core yMin] > $dbu} {
        fault "tracker SRAM [$inst getName] is not above the south edge"
      }
    }
    if {[llength $heights] != 4 || [llength [lsort -unique $heights]] != 1} {
      fault "the $master SRAMs are not four in one row"
    }
  }
}

# Partitions of the top: four upright copies in a row east of the shared
# region, with plain channels of at most 12 um between them.
if {$design eq "tulcea_rdu"} {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
  if {[llength $row] != 4} {
    fault "[llength $row] partitions placed, not four"
  }
  set previous {}
  foreach inst $row index {0 1 2 3} {
    if {$inst eq ""} {
      continue
    }
    if {[$inst getName] ne "u_part$index"} {
      fault "[$inst getName] stands at place $index of the row"
    }
    if {[$inst getOrient] ne "R0"} {
      fault "partition [$inst getName] is placed [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {$previous ne ""} {
      set gap [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {$gap <= 0 || $gap > 12.0} {
        fault [format "channel of %.2f um west of %s" $gap [$inst getName]]
      }
      if {[$box yMin] != [[$previous getBBox] yMin]} {
        fault "partition [$inst getName] is out of the row"
      }
    }
    set previous $inst
  }
  set shared_edge [[[lindex $row 0] getBBox] xMin]
  foreach inst $srams {
    if {[[$inst getBBox] xMax] > $shared_edge} {
      fault "ingress SRAM [$inst getName] lies outside the shared region"
    }
  }
  if {[llength [lsort -unique [lmap inst $srams {[[$inst getBBox] xMin]}]]] != 2} {
    fault "the ingress SRAMs do not stand in two columns"
  }
}

# Keep-outs: no row, and so no standard cell once legal, within 1 um of an
# SRAM.
set halo $dbu
foreach inst $srams {
  set box  [$inst getBBox]
  set zone [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                 [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach row [$block getRows] {
    if {[overlap $zone [rect [$row getBBox]]]} {
      fault "row [$row getName] lies in the keep-out of SRAM [$inst getName]"
      break
    }
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc side_of {box} {
  global die
  set distances [list \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  return $nearest
}

set pin_box {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    fault "port $name is not placed once"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  dict set pin_box $name $box
  if {[[$box getTechLayer] getRoutingLevel] > $top_signal_layer} {
    fault "port $name is on [[$box getTechLayer] getName]"
  }

  set expected ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {$expected ne "" && [side_of $box] ne $expected} {
    fault "port $name is on the [side_of $box] edge, not the $expected"
  }
}

# Partition: each west pin of the slot bus, credit lanes and ring meets its
# east twin at exactly the same height, so that the copies abut.
if {$design eq "rdu_part"} {
  foreach {west_prefix east_prefix} {fwd_in fwd_out credit_out credit_in ring_fwd_in_ ring_fwd_out_ ring_ret_out_ ring_ret_in_} {
    foreach name [dict keys $pin_box ${west_prefix}*] {
      set twin [string map [list $west_prefix $east_prefix] $name]
      if {![dict exists $pin_box $twin]} {
        fault "port $name has no twin $twin"
        continue
      }
      set west_box [dict get $pin_box $name]
      set east_box [dict get $pin_box $twin]
      if {[$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax]} {
        fault [format "ports %s and %s stand at %.3f and %.3f um" $name $twin \
          [microns [$west_box yMin]] [microns [$east_box yMin]]]
      }
    }
  }
}

# Top: each group's core port lies above its partition, its fill and notice
# ports below it, and scan at the south-west, west of the partitions.
if {$design eq "tulcea_rdu"} {
  foreach inst $partitions {
    regexp {u_part([0-9])} [$inst getName] -> group
    set box [$inst getBBox]
    foreach name [dict keys $pin_box] {
      if {![regexp "^(core|fill|wbn)${group}_" $name]} {
        continue
      }
      set pin [dict get $pin_box $name]
      if {[$pin xMin] < [$box xMin] || [$pin xMax] > [$box xMax]} {
        fault "port $name is not over partition [$inst getName]"
      }
    }
  }
  foreach name [dict keys $pin_box scan_*] {
    if {[[dict get $pin_box $name] xMax] > $shared_edge} {
      fault "port $name is not at the south-west"
    }
  }
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

foreach net [$block getNets] {
  set level_limit [expr {[$net getSigType] in {POWER GROUND} ? $top_supply_layer : $top_signal_layer}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $level_limit} {
        fault "net [$net getName] has wires on [$layer getName]"
        break
      }
    }
  }
}
set routing_limit [$block getMaxRoutingLayer]
if {$routing_limit < 1 || $routing_limit > $top_signal_layer} {
  fault "the flow lets signals route up to level $routing_limit, not $top_signal_layer"
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Every flip-flop but the reset synchronizers' is a scan flip-flop whose SE
# reaches scan_en, through buffers only.
proc buffered_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFH* $master]} {
    fault "flip-flop [$inst getName] has no scan input"
  } elseif {[string match SDFH* $master] && [buffered_source [[$inst findITerm SE] getNet]] ne $scan_enable} {
    fault "scan flip-flop [$inst getName] has SE off scan_en"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $faults]} {
  puts "check_floorplan: $design FAIL, [llength $faults] faults"
  exit 1
}
puts "check_floorplan: $design PASS"
