# ==============================================================================
# floorplan.tcl   Partition outline, SRAM rows, pins and taps
# ==============================================================================

set build    $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

source flow/common/libraries.tcl
suppress_message PPL 70

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

read_verilog $build/1_synth.v
link_design rdu_part

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline and core are the ones frozen at the RTL freeze
# (flow/common/frozen.tcl), whatever the netlist's area.
source flow/common/frozen.tcl
lassign $frozen(rdu_part,die)  die_x0 die_y0 die_width die_height
lassign $frozen(rdu_part,core) margin_x margin_y core_x1 core_y1
set core_width  [expr {$core_x1 - $margin_x}]
set core_height [expr {$core_y1 - $margin_y}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Cell area %.1f um2, core %.2f x %.2f um, outline %.2f x %.2f um (frozen)" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl

# The partition routes on M2 to M6, its clock from M4 up.
set_routing_layers -signal M2-M6 -clock M4-M6

set core_left   $margin_x
set core_bottom $margin_y
set core_right  [expr {$die_width - $margin_x}]
set core_top    [expr {$die_height - $margin_y}]

# ------------------------------------------------------------------------------
# SRAM rows
# ------------------------------------------------------------------------------

# Data buffer SRAMs in a row under the north edge, tracker SRAMs in a row
# above the south edge, both flush with the east edge. Every signal pin of
# these macros is on their west edge, so each stays upright (R0) with an
# 8.64 um channel on that side, open to the middle band.
set channel 8.64
set halo    1.08

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Macro y sits on the M4 track pitch (0.048 um) so that the pins meet tracks,
# and macro x on the site grid.
proc grid_floor {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
proc grid_ceil {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

set buffer_macros  [macros_of fakeregfile_128x64]
set tracker_macros [macros_of fakeregfile_64x64]
if {[llength $buffer_macros] != 4 || [llength $tracker_macros] != 4} {
  error "expected four SRAMs of each size, found $buffer_macros and $tracker_macros"
}

set macro_width  8.36
set column_pitch [expr {$macro_width + $channel}]
set row_left     [expr {$core_right - 4 * $column_pitch}]

set buffer_y  [grid_floor [expr {$core_top - 33.6}] 0.048]
set tracker_y [grid_ceil $core_bottom 0.048]

foreach buffer $buffer_macros tracker $tracker_macros column {0 1 2 3} {
  set x [grid_floor [expr {$row_left + $column * $column_pitch + $channel}] 0.054]
  place_macro -macro_name $buffer  -location [list $x $buffer_y]  -orientation R0 -exact
  place_macro -macro_name $tracker -location [list $x $tracker_y] -orientation R0 -exact
}

# Soft blockages over the channels keep the placer's logic out of them, and
# leave room for the SRAM pins' wires and the buffers that repair adds there.
foreach column {0 1 2 3} {
  set left  [expr {int(($row_left + $column * $column_pitch) * $dbu)}]
  set right [expr {int(($row_left + $column * $column_pitch + $channel - $halo) * $dbu)}]
  foreach {bottom top} [list $buffer_y [expr {$buffer_y + 33.6}] $tracker_y [expr {$tracker_y + 28.0}]] {
    set blockage [odb::dbBlockage_create $block $left [expr {int($bottom * $dbu)}] $right [expr {int($top * $dbu)}]]
    $blockage setSoft
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The pins were placed once on the frozen RTL and written to pins.tcl by
# scripts/write_pins.tcl, so that every revision has them exactly there.
# The rules below placed them and run only without that file.
if {[file exists flow/rdu_part/pins.tcl]} {
  source flow/rdu_part/pins.tcl
} else {
  proc ports_like {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    return [lsort -dictionary $found]
  }

  # Slots from south to north along the west and east edges. A slot holds a west
  # pin and the east pin at the same height, so that the copies abut across a
  # channel with straight wires; west-only slots leave the east side empty.
  set slots {}
  foreach {west_prefix east_prefix} {ring_ret_out_ ring_ret_in_ ring_fwd_in_ ring_fwd_out_} {
    foreach name [ports_like ${west_prefix}*] {
      lappend slots [list $name [string map [list $west_prefix $east_prefix] $name]]
    }
  }
  foreach name {ring_clk ring_rst_n} {
    lappend slots [list $name {}]
  }

  set forward [ports_like {fwd_in\[*}]
  set half    [expr {[llength $forward] / 2}]
  foreach name [lrange $forward 0 [expr {$half - 1}]] {
    lappend slots [list $name [string map {fwd_in fwd_out} $name]]
  }
  foreach name [concat link_clk link_rst_n scan_en [ports_like {scan_in\[*}] [ports_like {scan_out\[*}]] {
    lappend slots [list $name {}]
  }
  foreach name [lrange $forward $half end] {
    lappend slots [list $name [string map {fwd_in fwd_out} $name]]
  }
  foreach name [ports_like {credit_out\[*}] {
    lappend slots [list $name [string map {credit_out credit_in} $name]]
  }

  # The slots fill the middle band between the SRAM rows on M4, so that the east
  # pins are never behind a macro.
  set band_bottom [expr {$tracker_y + 28.0 + $halo}]
  set band_top    [expr {$buffer_y - $halo}]
  set slot_pitch  [expr {floor(($band_top - $band_bottom) / [llength $slots] / 0.048) * 0.048}]
  set slot_pitch  [expr {min($slot_pitch, 0.192)}]
  if {$slot_pitch < 0.096} {
    error "[llength $slots] side pins do not fit the middle band at two M4 tracks a pin"
  }
  set slot_start  [expr {($band_bottom + $band_top - ([llength $slots] - 1) * $slot_pitch) / 2}]
  set y [expr {[grid_floor [expr {$slot_start - 0.012}] 0.048] + 0.012}]

  foreach slot $slots {
    lassign $slot west east
    place_pin -pin_name $west -layer M4 -location [list 0 $y] -pin_size {0.192 0.024} -force_to_die_boundary
    if {$east ne ""} {
      place_pin -pin_name $east -layer M4 -location [list $die_width $y] -pin_size {0.192 0.024} -force_to_die_boundary
    }
    set y [expr {$y + $slot_pitch}]
  }

  # Core port on the north edge and fill and notice ports on the south edge,
  # each spread over the core width on M5, in bus order from west to east.
  proc spread_pins {names y} {
    global core_left core_right
    set pitch [expr {floor(($core_right - $core_left) / [llength $names] / 0.048) * 0.048}]
    set x [expr {($core_left + $core_right - ([llength $names] - 1) * $pitch) / 2}]
    set x [expr {[grid_floor [expr {$x - 0.012}] 0.048] + 0.012}]
    foreach name $names {
      place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
      set x [expr {$x + $pitch}]
    }
  }

  spread_pins [concat core_valid core_ready [ports_like {core_header\[*}] [ports_like {core_data\[*}]] $die_height
  spread_pins [concat [ports_like fill_*] [ports_like wbn_*]] 0
}

# ------------------------------------------------------------------------------
# Taps and rows
# ------------------------------------------------------------------------------

tapcell -distance 25 -halo_width_x $halo -halo_width_y $halo \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $build/2_floorplan.odb
