# ==============================================================================
# check_layout.tcl   Layout targets that sign-off does not measure
# ==============================================================================

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Statement of work, Targets
set utilization_target 49.0
set channel_limit      12.0
set slvt_limit         25.0

# Specification, section 9.1, the partition core width step of 10 sites
set core_width_step    0.54

# Specification, sections 6.2 and 11.5, and integration notes, section 5
set skew_limit         30.0

# Sign-off limits, clock_slew_ps for ASAP7 at the typical corner
set clock_slew_limit   60.0

set corner             TT

# ------------------------------------------------------------------------------
# Reporting
# ------------------------------------------------------------------------------

set faults {}

proc fail {check text} {
  global faults
  lappend faults $check
  puts "FAIL $check: $text"
}

proc pass {check text} {
  puts "PASS $check: $text"
}

proc note {text} {
  puts "note: $text"
}

proc verdict {} {
  global faults design
  if {[llength $faults]} {
    puts "check_layout: $design FAIL in [join [lsort -unique $faults] {, }]"
    exit 1
  }
  puts "check_layout: $design PASS"
  exit 0
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

set design "(none)"
if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  fail setup "no readable database in CHECK_DB"
  verdict
}
set database $::env(CHECK_DB)
read_db $database

set block  [ord::get_db_block]
set design [$block getName]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
puts "check_layout: $design from $database"

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc area_of {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

if {$design ni {rdu_part tulcea_rdu}} {
  fail setup "no layout targets for $design"
  verdict
}

# Logic cells, without taps, end caps, fillers and decaps
proc is_logic {master} {
  if {[$master isBlock]} {
    return 0
  }
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# The synthesized netlist, every flip-flop counted at the area of the scan
# flip-flop that replaces it, over the core of the database. The outline is
# the smallest 2:3 core step that holds it at the target, so the figure lies
# within one step below the target.
proc netlist_area {path top} {
  set db          [ord::get_db]
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
  set modules     [dict create]
  set module      ""

  set file [open $path r]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+(\\\S+|[^\s(]+)} $line -> name]} {
      set module $name
      dict set modules $module {}
    } elseif {$module ne "" && [regexp {^\s+(\\\S+|\S+)\s+(\\\S+|\S+)\s*\($} $line -> type instance]} {
      dict update modules $module cells {
        dict incr cells $type
      }
    }
  }
  close $file

  set areas [dict create]
  set order [list $top]
  for {set index 0} {$index < [llength $order]} {incr index} {
    set name [lindex $order $index]
    if {![dict exists $modules $name]} {
      error "$path has no module $name"
    }
    foreach type [dict keys [dict get $modules $name]] {
      if {[dict exists $modules $type] && $type ni $order} {
        lappend order $type
      }
    }
  }
  foreach name [lreverse $order] {
    set area 0.0
    dict for {type count} [dict get $modules $name] {
      if {[dict exists $areas $type]} {
        set each [dict get $areas $type]
      } elseif {[set master [$db findMaster $type]] ne "NULL"} {
        set each [area_of [expr {[regexp {^DFF} $type] ? $scan_master : $master}]]
      } else {
        error "$path instantiates $type, which is neither a cell nor a module"
      }
      set area [expr {$area + $count * $each}]
    }
    dict set areas $name $area
  }
  return [dict get $areas $top]
}

set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_logic $master] || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    set placed_area [expr {$placed_area + [area_of $master]}]
  }
}

if {$design eq "rdu_part"} {
  set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : [file join [file dirname $database] 1_synth.v]}]
  if {![file readable $netlist]} {
    fail utilization "no synthesized netlist at $netlist"
  } elseif {[catch {netlist_area $netlist $design} netlist_cells]} {
    fail utilization "cannot read $netlist: $netlist_cells"
  } else {
    set steps [expr {round([microns [$core dx]] / $core_width_step)}]
    set floor [expr {$utilization_target * (($steps - 1.0) / $steps) ** 2}]
    set utilization [expr {100 * $netlist_cells / $core_area}]
    set text [format "synthesized netlist %.1f um2 fills %.2f %% of the %.1f um2 core, target %.1f %% (%.2f to %.2f %%)" \
      $netlist_cells $utilization $core_area $utilization_target $floor $utilization_target]
    if {$utilization > $utilization_target + 1e-6 || $utilization < $floor} {
      fail utilization $text
    } else {
      pass utilization $text
    }
  }
} else {
  note "utilization is not judged at $design: the statement of work sets it for the partition only"
}
note [format "placed cells, taps and macros fill %.1f %% of the core" [expr {100 * $placed_area / $core_area}]]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Partition die and core at exactly 2:3, tall side north to south
if {$design eq "rdu_part"} {
  foreach {label box} [list die $die core $core] {
    set text [format "%s %.3f x %.3f um" $label [microns [$box dx]] [microns [$box dy]]]
    if {2 * [$box dy] != 3 * [$box dx]} {
      fail outline "$text is not 2:3 (width to height)"
    } else {
      pass outline "$text is 2:3"
    }
  }
} else {
  note "outline ratio is not judged at $design: the statement of work sets it for the partition only"
}

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------

# A channel is the strip between two facing macros, or between a macro and the
# core edge, with no other macro in it and narrower than the length over which
# the two sides face each other. Wider gaps are placement area.
proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  return [expr {$a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top}]
}

proc strip_clear {strip skip} {
  global macros
  foreach inst $macros {
    if {$inst ni $skip && [overlap $strip [rect [$inst getBBox]]]} {
      return 0
    }
  }
  return 1
}

# The strip between the ingress SRAMs and the west core edge of the top holds
# the link input registers (specification, section 9.2), so it is placement
# area and not a channel.
set open_edges [expr {$design eq "tulcea_rdu" ? {west} : {}}]

set channels {}
set core_rect [rect $core]
foreach inst $macros {
  lassign [rect [$inst getBBox]] left bottom right top
  foreach {side strip span} [list \
      west  [list [lindex $core_rect 0] $bottom $left $top] [expr {$top - $bottom}] \
      east  [list $right $bottom [lindex $core_rect 2] $top] [expr {$top - $bottom}] \
      south [list $left [lindex $core_rect 1] $right $bottom] [expr {$right - $left}] \
      north [list $left $top $right [lindex $core_rect 3]] [expr {$right - $left}]] {

    # Facing macros
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      lassign [rect [$other getBBox]] o_left o_bottom o_right o_top
      switch $side {
        west  { set gap [expr {$left - $o_right}]; set low [expr {max($bottom, $o_bottom)}]; set high [expr {min($top, $o_top)}] }
        east  { set gap [expr {$o_left - $right}]; set low [expr {max($bottom, $o_bottom)}]; set high [expr {min($top, $o_top)}] }
        south { set gap [expr {$bottom - $o_top}]; set low [expr {max($left, $o_left)}];     set high [expr {min($right, $o_right)}] }
        north { set gap [expr {$o_bottom - $top}]; set low [expr {max($left, $o_left)}];     set high [expr {min($right, $o_right)}] }
      }
      if {$gap <= 0 || $high <= $low || $gap >= $high - $low} {
        continue
      }
      switch $side {
        west  { set between [list $o_right $low $left $high] }
        east  { set between [list $right $low $o_left $high] }
        south { set between [list $low $o_top $high $bottom] }
        north { set between [list $low $top $high $o_bottom] }
      }
      if {[strip_clear $between [list $inst $other]]} {
        set key [lsort [list [plain [$inst getName]] [plain [$other getName]]]]
        dict set channels $key [list $gap "between [lindex $key 0] and [lindex $key 1]"]
      }
    }

    # Core edge
    switch $side {
      west  { set gap [expr {$left - [lindex $core_rect 0]}] }
      east  { set gap [expr {[lindex $core_rect 2] - $right}] }
      south { set gap [expr {$bottom - [lindex $core_rect 1]}] }
      north { set gap [expr {[lindex $core_rect 3] - $top}] }
    }
    if {$gap > 0 && $gap < $span && [strip_clear $strip [list $inst]]} {
      if {$side in $open_edges} {
        note [format "%.2f um from %s to the %s core edge is placement area, not a channel" [microns $gap] [plain [$inst getName]] $side]
      } else {
        dict set channels [list [plain [$inst getName]] $side] [list $gap "between [plain [$inst getName]] and the $side core edge"]
      }
    }
  }
}

set widest 0.0
dict for {key channel} $channels {
  lassign $channel gap where
  set width [microns $gap]
  set widest [expr {max($widest, $width)}]
  if {$width > $channel_limit} {
    fail channels [format "%.2f um %s, limit %.1f um" $width $where $channel_limit]
  }
}
if {![dict size $channels]} {
  fail channels "no channel found among [llength $macros] macros"
} elseif {$widest <= $channel_limit} {
  pass channels [format "%d channels, widest %.2f um, limit %.1f um" [dict size $channels] $widest $channel_limit]
}

# ------------------------------------------------------------------------------
# Threshold voltage mix
# ------------------------------------------------------------------------------

set flavours {L 0 SL 0 R 0}
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_logic $master]} {
    continue
  }
  incr logic_cells
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  } else {
    fail vt "cell [$inst getName] is a [$master getName] of no known threshold voltage"
  }
}
if {$logic_cells == 0} {
  fail vt "no logic cells"
} else {
  set share [expr {100.0 * [dict get $flavours SL] / $logic_cells}]
  set text [format "SLVT %.1f %% of %d cells (LVT %d, SLVT %d, RVT %d), limit %.0f %%" $share $logic_cells \
    [dict get $flavours L] [dict get $flavours SL] [dict get $flavours R] $slvt_limit]
  if {$share > $slvt_limit} {
    fail vt $text
  } else {
    pass vt $text
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc ports_like {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}

proc halves {names} {
  set half [expr {[llength $names] / 2}]
  return [list [lrange $names 0 [expr {$half - 1}]] [lrange $names $half end]]
}

proc side_of {box} {
  global die
  set distances [list \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

# Port plan: each edge's ports in order, south to north on the west and east
# edges and west to east on the north and south edges (specification,
# sections 9.1, 9.2 and 11.4).
set edge_layer {west M4 east M4 north M5 south M5}
if {$design eq "rdu_part"} {
  lassign [halves [ports_like {fwd_in\[*}]] forward_low forward_high
  set plan [dict create \
    west [concat [ports_like ring_ret_out_*] [ports_like ring_fwd_in_*] ring_clk ring_rst_n $forward_low \
                 link_clk link_rst_n scan_en [ports_like {scan_in\[*}] [ports_like {scan_out\[*}] $forward_high \
                 [ports_like {credit_out\[*}]] \
    north [concat core_valid core_ready [ports_like {core_header\[*}] [ports_like {core_data\[*}]] \
    south [concat [ports_like fill_*] [ports_like wbn_*]]]

  # East twins of the west pins
  set twins {ring_ret_out_ ring_ret_in_ ring_fwd_in_ ring_fwd_out_ fwd_in fwd_out credit_out credit_in}
  set east {}
  foreach name [dict get $plan west] {
    foreach {west_prefix east_prefix} $twins {
      if {[string match ${west_prefix}* $name]} {
        lappend east [string map [list $west_prefix $east_prefix] $name]
      }
    }
  }
  dict set plan east $east
} else {
  lassign [halves [ports_like {link_flit\[*}]] flit_low flit_high
  set plan [dict create \
    west  [concat [ports_like ring_*] $flit_low link_clk link_rst_n link_valid link_credit $flit_high] \
    north [ports_like core*] \
    south [concat [ports_like fill*] [ports_like wbn*] scan_en [ports_like {scan_in\[*}] [ports_like {scan_out\[*}]] \
    east  {}]
}

set expected_side [dict create]
dict for {side names} $plan {
  foreach name $names {
    if {[dict exists $expected_side $name]} {
      fail pins "port $name stands twice in the port plan"
    }
    dict set expected_side $name $side
  }
}

set pin_box [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    fail pins "port $name is not placed once"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  dict set pin_box $name $box
  if {![dict exists $expected_side $name]} {
    fail pins "port $name has no place in the port plan"
    continue
  }
  set side  [dict get $expected_side $name]
  set layer [[$box getTechLayer] getName]
  if {[side_of $box] ne $side} {
    fail pins "port $name is on the [side_of $box] edge, not the $side"
  } elseif {$layer ne [dict get $edge_layer $side]} {
    fail pins "port $name is on $layer, not [dict get $edge_layer $side]"
  }
}
dict for {name side} $expected_side {
  if {![dict exists $pin_box $name]} {
    fail pins "port $name of the port plan is missing"
  }
}

# Order along each edge
proc along {box side} {
  if {$side in {west east}} {
    return [expr {[$box yMin] + [$box yMax]}]
  }
  return [expr {[$box xMin] + [$box xMax]}]
}

set ordered_edges [expr {$design eq "rdu_part" ? {west east north south} : {west}}]
foreach side $ordered_edges {
  set previous ""
  foreach name [dict get $plan $side] {
    if {![dict exists $pin_box $name]} {
      continue
    }
    set position [along [dict get $pin_box $name] $side]
    if {$previous ne "" && $position <= [lindex $previous 1]} {
      fail pins [format "port %s at %.3f um is not past %s at %.3f um on the %s edge" $name \
        [microns [expr {$position / 2}]] [lindex $previous 0] [microns [expr {[lindex $previous 1] / 2}]] $side]
    }
    set previous [list $name $position]
  }
}

# Partition east twins
if {$design eq "rdu_part"} {
  foreach name [dict get $plan west] {
    foreach {west_prefix east_prefix} $twins {
      if {![string match ${west_prefix}* $name]} {
        continue
      }
      set twin [string map [list $west_prefix $east_prefix] $name]
      if {[dict exists $pin_box $name] && [dict exists $pin_box $twin]} {
        set west_box [dict get $pin_box $name]
        set east_box [dict get $pin_box $twin]
        if {[$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax]} {
          fail pins [format "port %s at %.3f um is not level with %s at %.3f um" $twin \
            [microns [$east_box yMin]] $name [microns [$west_box yMin]]]
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Netlist cones
# ------------------------------------------------------------------------------

# Registers, macro pins and ports reached from a net through combinational
# cells: forward to the loads, backward to the drivers. Clock gates end a
# cone, and a register reached at its clock pin is not in it.
set clock_gate_pattern ICG*
set register_clock [dict create]

proc cone {net direction} {
  global register_clock clock_gate_pattern
  set found   {}
  set seen    [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set net     [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getId]] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      set io [$bterm getIoType]
      if {($direction eq "forward" && $io eq "OUTPUT") || ($direction eq "backward" && $io eq "INPUT")} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set io [[$iterm getMTerm] getIoType]
      if {($direction eq "forward" && $io ne "INPUT") || ($direction eq "backward" && $io ne "OUTPUT")} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $register_clock [$inst getId]]} {
        if {[lindex [dict get $register_clock [$inst getId]] 0] ne [[$iterm getMTerm] getName]} {
          lappend found $iterm
        }
        continue
      }
      if {[$master isBlock]} {
        lappend found $iterm
        continue
      }
      if {[string match $clock_gate_pattern [$master getName]]} {
        continue
      }
      foreach other [$inst getITerms] {
        set other_io [[$other getMTerm] getIoType]
        if {($direction eq "forward" && $other_io eq "OUTPUT") || ($direction eq "backward" && $other_io eq "INPUT")} {
          if {[$other getNet] ne "NULL"} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_label {iterm} {
  return [plain [iterm_name $iterm]]
}

# ------------------------------------------------------------------------------
# Timing setup
# ------------------------------------------------------------------------------

# Typical corner only
if {$design eq "tulcea_rdu"} {
  if {![info exists ::env(PART_BUILD)]} {
    set ::env(PART_BUILD) build/flow/rdu_part
  }
  if {![file readable $::env(PART_BUILD)/rdu_part_$corner.lib]} {
    fail setup "no partition view $::env(PART_BUILD)/rdu_part_$corner.lib"
    verdict
  }
}
set ::env(DESIGN) $design
source flow/common/libraries.tcl
source flow/common/parasitics.tcl

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The extraction reaches the timer only through SPEF. Read directly, every
# net of the checks up to 2026-12-22 was timed with its pin capacitance
# alone.
if {$routed} {
  source flow/common/extraction.tcl
  set_cut_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] check_layout_[pid].spef]
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
} else {
  estimate_parasitics -placement
  note "the database is not routed, so wire parasitics are estimated from placement"
}

# The partition is read as its timing view is written, without a driver on
# its clock pins, so that its arrivals count from its clock pins as the top
# sees them.
set clock_tree_built 1
if {$design eq "rdu_part"} {
  set timing_view 1
}
read_sdc flow/$design/func.sdc
set_propagated_clock [all_clocks]

proc arrival {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2}]
}

# Clock of each register, its clock pin and arrival
set clock_ports [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_name $clock] [get_full_name $source]
  }
}
set arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    fail tree "register clock pin [get_full_name $pin] has [llength $clocks] clocks"
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set time  [arrival $pin]
  dict set register_clock [$inst getId] [list [get_property $pin lib_pin_name] $clock $time]
  dict lappend arrivals $clock $time
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ------------------------------------------------------------------------------
# Top ports at the partitions
# ------------------------------------------------------------------------------

# Core, fill and notice ports over their partition pins, scan west of the
# partitions
if {$design eq "tulcea_rdu"} {
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "rdu_part"} {
      lappend partitions $inst
    }
  }
  set shared_edge [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] xMin}]]
  foreach name [concat [dict get $plan north] [dict get $plan south]] {
    if {![dict exists $pin_box $name]} {
      continue
    }
    set box [dict get $pin_box $name]
    if {[string match scan_* $name]} {
      if {[$box xMax] > $shared_edge} {
        fail pins "port $name is not west of the partitions"
      }
      continue
    }
    set bterm [$block findBTerm $name]
    set reached {}
    foreach item [cone [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]] {
      if {[string match *dbITerm* $item] && [[[$item getInst] getMaster] getName] eq "rdu_part"} {
        lappend reached $item
      }
    }
    if {[llength $reached] != 1} {
      fail pins "port $name reaches [llength $reached] partition pins, not one"
      continue
    }
    set pin      [lindex $reached 0]
    set pitch    [[$box getTechLayer] getPitch]
    set offset   [expr {([$box xMin] + [$box xMax]) / 2.0 - [[$pin getBBox] xCenter]}]
    if {abs($offset) >= $pitch / 2.0} {
      fail pins [format "port %s stands %.3f um off %s" $name [microns $offset] [pin_label $pin]]
    }
  }
  set previous ""
  foreach name [concat scan_en [ports_like {scan_in\[*}] [ports_like {scan_out\[*}]] {
    if {![dict exists $pin_box $name]} {
      continue
    }
    set position [along [dict get $pin_box $name] south]
    if {$previous ne "" && $position <= $previous} {
      fail pins "port $name is out of order on the south edge"
    }
    set previous $position
  }
}

if {"pins" ni $faults} {
  pass pins "[dict size $pin_box] ports on their edges, layers and places of the port plan"
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Built tree: only buffers, inverters and clock gates on each clock's port net
set tree_built 1
dict for {clock port} $clock_ports {
  set net [[$block findBTerm $port] getNet]
  set buffers 0
  set sinks   {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      incr buffers
    } elseif {![string match $clock_gate_pattern [$master getName]]} {
      lappend sinks [pin_label $iterm]
    }
  }
  if {$buffers == 0} {
    fail tree "$clock has no clock tree: its port net drives no buffer"
    set tree_built 0
  } elseif {[llength $sinks]} {
    fail tree "$clock drives [llength $sinks] sinks straight from its port, [lindex $sinks 0] first"
  } else {
    pass tree "$clock enters its tree through $buffers buffers"
  }
}
if {!$tree_built} {
  foreach check {skew boundary slew} {
    fail $check "cannot run without a clock tree"
  }
  verdict
}

# Insertion delay and skew of each clock at the level's own registers
dict for {clock times} $arrivals {
  puts [format "%-8s %s insertion at %d registers: %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $clock $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [mean $times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

# SRAM clock arrival, shown only
set sram_times [dict create]
foreach inst $macros {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin [iterm_name $iterm]]
    if {$pin ne "" && [sta::is_clock $pin] && [llength [get_property $pin clocks]]} {
      dict lappend sram_times [get_name [lindex [get_property $pin clocks] 0]] [arrival $pin]
    }
  }
}
dict for {clock times} $sram_times {
  note [format "%s reaches %d SRAM clock pins at %.1f to %.1f ps" $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# ------------------------------------------------------------------------------
# Registers behind the ports
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the level's registers,
# and the registers behind the ports stay within the skew limit of it. The
# resets are bounded without clock latency, and scan_en reaches every
# flip-flop, whose spread is that of the whole tree, so none of these is
# judged.
proc timed_port {name} {
  global clock_ports
  return [expr {$name ni [dict values $clock_ports] && ![string match *_rst_n $name] && $name ne "scan_en"}]
}

# Each port's registers as {clock earliest latest}. At the top, a partition
# pin stands for the registers behind it, from the partition's own run.
set part_pins [dict create]
set part_clock_port [dict create]
if {$design eq "tulcea_rdu"} {
  set pins_file [expr {[info exists ::env(CHECK_CLOCK_PINS)] ? $::env(CHECK_CLOCK_PINS) : "build/check_layout/rdu_part.clock_pins"}]
  if {![file readable $pins_file]} {
    fail boundary "no partition clock arrivals at $pins_file"
  } else {
    set file [open $pins_file r]
    while {[gets $file line] >= 0} {
      if {[string match #* $line] || [string trim $line] eq ""} {
        continue
      }
      switch [lindex $line 0] {
        clock   { dict set part_clock_port [lindex $line 1] [lindex $line 2] }
        pin     { dict set part_pins [lindex $line 1] [lindex $line 2] [lrange $line 3 4] }
        default { fail boundary "unread line in $pins_file: $line" }
      }
    }
    close $file
  }
}

proc partition_windows {iterm} {
  global part_pins part_clock_port
  set name [[$iterm getMTerm] getName]
  if {![dict exists $part_pins $name]} {
    return {}
  }
  set windows {}
  dict for {clock range} [dict get $part_pins $name] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[dict get $part_clock_port $clock]"]
    set base [arrival $pin]
    lappend windows [list $clock [expr {$base + [lindex $range 0]}] [expr {$base + [lindex $range 1]}]]
  }
  return $windows
}

proc windows_of {item} {
  global register_clock
  if {[string match *dbBTerm* $item]} {
    return {}
  }
  set inst [$item getInst]
  if {[dict exists $register_clock [$inst getId]]} {
    lassign [dict get $register_clock [$inst getId]] pin clock time
    return [list [list $clock $time $time]]
  }
  if {[[$inst getMaster] getName] eq "rdu_part"} {
    return [partition_windows $item]
  }
  return {}
}

set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || ![timed_port $name] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  foreach item [cone [$bterm getNet] $direction] {
    foreach window [windows_of $item] {
      lassign $window clock early late
      if {[dict exists $port_registers $name $clock]} {
        lassign [dict get $port_registers $name $clock] old_early old_late
        set early [expr {min($early, $old_early)}]
        set late  [expr {max($late, $old_late)}]
      }
      dict set port_registers $name $clock [list $early $late]
    }
  }
}

dict for {clock times} $arrivals {
  set level_mean [mean $times]
  set worst      0.0
  set worst_port ""
  set ports      0
  dict for {name clocks} $port_registers {
    if {![dict exists $clocks $clock]} {
      continue
    }
    incr ports
    lassign [dict get $clocks $clock] early late
    set off [expr {max(abs($early - $level_mean), abs($late - $level_mean))}]
    if {$off > $worst} {
      set worst      $off
      set worst_port $name
    }
  }
  set text [format "%s registers behind %d ports lie within %.1f ps of the mean %.1f ps (%s), limit %.0f ps" \
    $clock $ports $worst $level_mean [expr {$worst_port eq "" ? "none" : $worst_port}] $skew_limit]
  if {$ports == 0} {
    note "$clock has no registers behind the ports of $design"
  } elseif {$worst > $skew_limit} {
    fail skew $text
  } else {
    pass skew $text
  }
}

# ------------------------------------------------------------------------------
# Partition arrivals for the top
# ------------------------------------------------------------------------------

if {$design eq "rdu_part"} {
  set pins_file [expr {[info exists ::env(CHECK_CLOCK_PINS)] ? $::env(CHECK_CLOCK_PINS) : "build/check_layout/rdu_part.clock_pins"}]
  file mkdir [file dirname $pins_file]
  set file [open $pins_file w]
  puts $file "# rdu_part clock arrival at the registers behind each pin, $corner, in ps from the clock pin"
  puts $file "# generated by scripts/check_layout.tcl from $database"
  dict for {clock port} $clock_ports {
    puts $file [list clock $clock $port]
  }
  dict for {name clocks} $port_registers {
    dict for {clock range} $clocks {
      set origin [arrival [sta::find_pin [dict get $clock_ports $clock]]]
      puts $file [format "pin %s %s %.2f %.2f" [list $name] $clock \
        [expr {[lindex $range 0] - $origin}] [expr {[lindex $range 1] - $origin}]]
    }
  }
  close $file
  note "arrivals behind [dict size $port_registers] pins written to $pins_file"
}

# ------------------------------------------------------------------------------
# Level boundaries
# ------------------------------------------------------------------------------

# Each link_clk path between the top and a partition, or between two
# partitions, launches and captures within the skew limit. ring_clk hops are
# left out because each keeps almost five nanoseconds (specification, section
# 11.5).
if {$design eq "tulcea_rdu" && [dict size $part_pins]} {
  set boundaries [dict create]
  foreach inst $partitions {
    foreach iterm [$inst getITerms] {
      set own {}
      foreach window [partition_windows $iterm] {
        if {[lindex $window 0] eq "link_clk"} {
          set own $window
        }
      }
      if {$own eq "" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign $own clock early late
      set direction [expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? "backward" : "forward"}]
      foreach item [cone [$iterm getNet] $direction] {
        if {[string match *dbBTerm* $item]} {
          continue
        }
        set other [expr {[[[$item getInst] getMaster] getName] eq "rdu_part" ? [[$item getInst] getName] : "top"}]
        foreach window [windows_of $item] {
          lassign $window other_clock other_early other_late
          if {$other_clock ne $clock} {
            continue
          }
          set skew [expr {max(abs($late - $other_early), abs($other_late - $early))}]
          set key  [concat [lsort [list [$inst getName] $other]] [expr {[string match scan_* [[$iterm getMTerm] getName]] ? "scan" : "data"}]]
          if {![dict exists $boundaries $key] || $skew > [lindex [dict get $boundaries $key] 0]} {
            dict set boundaries $key [list $skew "[pin_label $iterm] and [pin_label $item]"]
          }
        }
      }
    }
  }
  if {![dict size $boundaries]} {
    fail boundary "no link_clk path crosses between the levels"
  }
  dict for {key boundary} $boundaries {
    lassign $boundary skew where
    set text [format "%s to %s, %s: worst skew %.1f ps at %s, limit %.0f ps" {*}$key $skew $where $skew_limit]
    if {$skew > $skew_limit} {
      fail boundary $text
    } else {
      pass boundary $text
    }
  }
  set ranges [lmap clocks [dict values $part_pins] {expr {[dict exists $clocks link_clk] ? [dict get $clocks link_clk] : [continue]}}]
  set earliest [tcl::mathfunc::min {*}[lmap range $ranges {lindex $range 0}]]
  set latest   [tcl::mathfunc::max {*}[lmap range $ranges {lindex $range 1}]]
  foreach inst $partitions {
    set base [arrival [sta::find_pin "[$inst getName]/[dict get $part_clock_port link_clk]"]]
    note [format "%s link_clk pin at %.1f ps, registers behind its pins at %.1f to %.1f ps, top registers at %.1f ps on average" \
      [$inst getName] $base [expr {$base + $earliest}] [expr {$base + $latest}] [mean [dict get $arrivals link_clk]]]
  }
} elseif {$design eq "rdu_part"} {
  note "level boundaries are judged in the top's run, from the arrivals written above"
}

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------

# Macro clock pins: the SRAMs' and, at the top, the partitions'. The slew at
# register clock pins is judged by sign-off itself.
set worst_slew 0.0
set worst_pin  ""
set slew_pins  0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [iterm_name $iterm]]
    if {$pin eq "" || ![sta::is_clock $pin]} {
      continue
    }
    incr slew_pins
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fail slew "no slew at [pin_label $iterm]"
      continue
    }
    if {$slew > $clock_slew_limit} {
      fail slew [format "%.1f ps at %s, limit %.0f ps" $slew [pin_label $iterm] $clock_slew_limit]
    }
    if {$slew >= $worst_slew} {
      set worst_slew $slew
      set worst_pin  [pin_label $iterm]
    }
  }
}
if {$slew_pins == 0} {
  fail slew "no macro clock pin found"
} elseif {$worst_slew <= $clock_slew_limit} {
  pass slew [format "%d macro clock pins, worst %.1f ps at %s, limit %.0f ps" $slew_pins $worst_slew $worst_pin $clock_slew_limit]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

verdict
