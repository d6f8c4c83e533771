# ==============================================================================
# floorplan.tcl   Top outline, shared region, partitions, pins and taps
# ==============================================================================

set build      $::env(BUILD_DIR)
set part_build $::env(PART_BUILD)
set platform   $::env(FLOW_HOME)/platforms/asap7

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
read_lef $part_build/rdu_part.lef

read_verilog $build/1_synth.v
link_design tulcea_rdu

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]

proc grid_floor {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
proc grid_ceil {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Partitions sit on a 0.432 um step in x and 2.16 um in y, common multiples
# of the site, the row and the M4 and M5 pitches, so that their pins stay on
# the top's tracks.
set part_master [$db findMaster rdu_part]
set part_width  [expr {double([$part_master getWidth]) / $dbu}]
set part_height [expr {double([$part_master getHeight]) / $dbu}]

# The outline, the shared region and the partitions' places are the ones
# frozen at the RTL freeze (flow/common/frozen.tcl), whatever the netlist's
# area. They were derived from the frozen partition: partitions on a pitch of
# its width plus 10.8 um, rounded up to 0.432 um, and a shared region that
# holds the top's own cells and SRAMs at 49% over the partitions' height.
source flow/common/frozen.tcl
lassign $frozen(tulcea_rdu,die)  die_x0 die_y0 die_width die_height
lassign $frozen(tulcea_rdu,core) margin
set shared_width $frozen(tulcea_rdu,shared_width)
set part_left    $frozen(tulcea_rdu,part_left)
set part_pitch   $frozen(tulcea_rdu,part_pitch)
set part_bottom  $frozen(tulcea_rdu,part_bottom)
set channel      [expr {$part_pitch - $part_width}]
if {abs($part_width - 134.46) > 0.001 || abs($part_height - 201.69) > 0.001} {
  error [format "partition view is %.2f x %.2f um, not the frozen 134.46 x 201.69 um" $part_width $part_height]
}

set sram_width    8.36
set sram_height   28.0
set sram_channel  8.64

puts [format "Shared region %.3f um, channels %.3f um, outline %.3f x %.2f um (frozen)" \
  $shared_width $channel $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Signals route on M2 to M7; M8 and M9 carry power only.
set_routing_layers -signal M2-M7 -clock M4-M7

set core_left   $margin
set core_bottom $margin
set core_top    [expr {$die_height - $margin}]
set shared_right [expr {$margin + $shared_width}]

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# Four upright copies in a row east of the shared region, u_part0 first, so
# that each slot bus hop is a straight abutment across a channel.
set partitions [instances_of rdu_part]
if {[llength $partitions] != 4} {
  error "expected four partitions, found $partitions"
}
foreach name $partitions index {0 1 2 3} {
  set x [expr {$part_left + $index * $part_pitch}]
  place_macro -macro_name $name -location [list $x $part_bottom] -orientation R0 -exact
}

# ------------------------------------------------------------------------------
# Ingress SRAMs
# ------------------------------------------------------------------------------

# Two columns of four on the east side of the shared region, upright with an
# 8.64 um channel on their west pin side. SRAM k holds flit bits 64k to
# 64k+63 and stands in row k/2 from the south, so that it faces the link pins
# of its bits.
set srams [instances_of fakeregfile_64x64]
if {[llength $srams] != 8} {
  error "expected eight ingress SRAMs, found $srams"
}
set row_gap      [expr {($core_top - $core_bottom - 4 * $sram_height) / 5}]
set column_x     [list \
  [grid_floor [expr {$shared_right - 2 * $sram_width - $sram_channel}] 0.054] \
  [grid_floor [expr {$shared_right - $sram_width}] 0.054]]
foreach name $srams index {0 1 2 3 4 5 6 7} {
  set x [lindex $column_x [expr {$index % 2}]]
  set y [grid_floor [expr {$core_bottom + $row_gap + ($index / 2) * ($sram_height + $row_gap)}] 0.048]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
}

set halo 1.08
foreach column {0 1} {
  set right [expr {int(([lindex $column_x $column] - $halo) * $dbu)}]
  set left  [expr {int(([lindex $column_x $column] - $sram_channel) * $dbu)}]
  set blockage [odb::dbBlockage_create $block $left [expr {int($core_bottom * $dbu)}] $right [expr {int($core_top * $dbu)}]]
  $blockage setSoft
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The pins were placed once on the frozen RTL and written to pins.tcl by
# scripts/write_pins.tcl, so that every revision has them exactly there.
# The rules below placed them and run only without that file.
if {[file exists flow/tulcea_rdu/pins.tcl]} {
  source flow/tulcea_rdu/pins.tcl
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

  # West edge, south to north: the ring, the lower half of the flit, the link
  # clock, reset and control, and the upper half of the flit.
  set flit  [ports_like {link_flit\[*}]
  set half  [expr {[llength $flit] / 2}]
  set west  [concat \
    [ports_like ring_*] \
    [lrange $flit 0 [expr {$half - 1}]] \
    link_clk link_rst_n link_valid link_credit \
    [lrange $flit $half end]]
  set west_pitch [grid_floor [expr {($core_top - $core_bottom) / [llength $west]}] 0.048]
  set y [expr {[grid_floor [expr {($core_bottom + $core_top - ([llength $west] - 1) * $west_pitch) / 2 - 0.012}] 0.048] + 0.012}]
  foreach name $west {
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.192 0.024} -force_to_die_boundary
    set y [expr {$y + $west_pitch}]
  }

  # Each group's core, fill and notice port stands straight over or under the
  # partition pin that it connects to, on M5.
  foreach name [concat [ports_like core*] [ports_like fill*] [ports_like wbn*]] {
    set net [[$block findBTerm $name] getNet]
    set pin ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] eq $part_master} {
        set pin $iterm
      }
    }
    if {$pin eq ""} {
      error "port $name does not reach a partition pin"
    }
    set x [expr {double([[$pin getBBox] xCenter]) / $dbu}]
    set y [expr {[string match core* $name] ? $die_height : 0}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
  }

  # Scan at the south-west corner
  set x [expr {$core_left + 2.0}]
  foreach name [concat scan_en [ports_like {scan_in\[*}] [ports_like {scan_out\[*}]] {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + 0.48}]
  }
}

# ------------------------------------------------------------------------------
# Taps and rows
# ------------------------------------------------------------------------------

tapcell -distance 25 -halo_width_x $halo -halo_width_y $halo \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# The strip between partition 3's halo and the east core edge is 0.32 um
# wide. Its rows can hold no useful cell, and their rails meet no strap, so
# the grid generator stops on them (PDN-0179); they go with their end caps.
set strip_left [expr {int(($part_left + 3 * $part_pitch + $part_width + $halo) * $dbu) - 1}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && [[$inst getMaster] getType] ne "BLOCK"} {
    lassign [$inst getLocation] x y
    if {$x >= $strip_left} {
      odb::dbInst_destroy $inst
    }
  }
}
foreach row [$block getRows] {
  if {[[$row getBBox] xMin] >= $strip_left} {
    odb::dbRow_destroy $row
  }
}

write_db $build/2_floorplan.odb
