# ==============================================================================
# base_floorplan.tcl   Floorplan of a level read from a base database
# ==============================================================================

set build     $::env(BUILD_DIR)
set design    $::env(DESIGN)
set base_file $::env(BASE_FLOORPLAN_DB)
set platform  $::env(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

source flow/common/libraries.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
if {$design eq "tulcea_rdu"} {
  read_lef $::env(PART_BUILD)/rdu_part.lef
}

read_verilog $build/1_synth.v
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Base database
# ------------------------------------------------------------------------------

# The base is read into a database of its own, so that its netlist never
# mixes with this one. Only its physical data is taken over.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_file
set base_block [[$base_db getChip] getBlock]
if {[$base_block getName] ne $design} {
  error "$base_file holds [$base_block getName], not $design"
}
if {[$base_block getDbUnitsPerMicron] != $dbu} {
  error "$base_file has [$base_block getDbUnitsPerMicron] units per micron, not $dbu"
}

proc rect_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc microns_of {box} {
  global dbu
  return [lmap value [rect_of $box] {expr {double($value) / $dbu}}]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "site $name is in no library"
}

# ------------------------------------------------------------------------------
# Outline and rows
# ------------------------------------------------------------------------------

set base_die   [$base_block getDieArea]
set base_core  [$base_block getCoreArea]
set base_rows  [$base_block getRows]
set site_name  [[[lindex $base_rows 0] getSite] getName]

initialize_floorplan -site $site_name -die_area [microns_of $base_die] -core_area [microns_of $base_core]
source $platform/openRoad/make_tracks.tcl

# The base's rows are taken as they are, already cut around the macros'
# halos and trimmed where a level removed them.
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach row $base_rows {
  lassign [$row getOrigin] x y
  odb::dbRow_create $block [$row getName] [find_site [[$row getSite] getName]] $x $y \
    [$row getOrient] [$row getDirection] [$row getSiteCount] [$row getSpacing]
}
$block setDieArea  [odb::new_Rect {*}[rect_of $base_die]]
$block setCoreArea [odb::new_Rect {*}[rect_of $base_core]]

$block setMinRoutingLayer  [$base_block getMinRoutingLayer]
$block setMaxRoutingLayer  [$base_block getMaxRoutingLayer]
$block setMinLayerForClock [$base_block getMinLayerForClock]
$block setMaxLayerForClock [$base_block getMaxLayerForClock]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Every macro of the base must be in this netlist under its name and master,
# and this netlist may hold no other.
set macros 0
foreach base_inst [$base_block getInsts] {
  set base_master [$base_inst getMaster]
  if {![$base_master isBlock]} {
    continue
  }
  set name [$base_inst getName]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macro $name of the base is not in this netlist"
  }
  set master [$inst getMaster]
  if {[$master getName] ne [$base_master getName] ||
      [$master getWidth] != [$base_master getWidth] || [$master getHeight] != [$base_master getHeight]} {
    error "macro $name is [$master getName] here and [$base_master getName] in the base, or differs in size"
  }
  $inst setOrient [$base_inst getOrient]
  $inst setLocation {*}[$base_inst getLocation]
  $inst setPlacementStatus [$base_inst getPlacementStatus]
  incr macros
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "NONE"} {
    error "macro [$inst getName] has no place in the base"
  }
}

# ------------------------------------------------------------------------------
# Keep-outs, taps and end caps
# ------------------------------------------------------------------------------

set blockages 0
foreach base_blockage [$base_block getBlockages] {
  set owner [$base_blockage getInstance]
  if {$owner ne "NULL"} {
    error "keep-out of instance [$owner getName] in the base is not supported"
  }
  set blockage [odb::dbBlockage_create $block {*}[rect_of [$base_blockage getBBox]]]
  if {[$base_blockage isSoft]} {
    $blockage setSoft
  }
  $blockage setMaxDensity [$base_blockage getMaxDensity]
  incr blockages
}

# Taps and end caps are told apart by their master's class, so that a base
# with placed logic and fillers gives only these.
set taps 0
foreach base_inst [$base_block getInsts] {
  set class [[$base_inst getMaster] getType]
  if {$class ne "CORE_WELLTAP" && ![string match ENDCAP* $class]} {
    continue
  }
  set master [$db findMaster [[$base_inst getMaster] getName]]
  set inst   [odb::dbInst_create $block $master [$base_inst getName]]
  $inst setOrient [$base_inst getOrient]
  $inst setLocation {*}[$base_inst getLocation]
  $inst setPlacementStatus [$base_inst getPlacementStatus]
  $inst setSourceType [$base_inst getSourceType]
  incr taps
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Signal pins take the base's shapes exactly. The supply pins come from the
# power grid stage.
set pins 0
foreach base_bterm [$base_block getBTerms] {
  if {[$base_bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name  [$base_bterm getName]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name of the base is not in this netlist"
  }
  foreach base_bpin [$base_bterm getBPins] {
    set bpin [odb::dbBPin_create $bterm]
    foreach box [$base_bpin getBoxes] {
      odb::dbBox_create $bpin [$tech findLayer [[$box getTechLayer] getName]] {*}[rect_of $box]
    }
    $bpin setPlacementStatus [$base_bpin getPlacementStatus]
  }
  incr pins
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin in the base"
  }
}

odb::dbDatabase_destroy $base_db

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
puts [format "Instance area %.1f um2 with macros and taps, %.1f %% of the core %.2f x %.2f um" $cell_area \
  [expr {100.0 * $cell_area * $dbu * $dbu / ([$core dx] * double([$core dy]))}] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts "From $base_file: [llength [$block getRows]] rows, $macros macros, $blockages keep-outs, $taps taps and end caps, $pins signal pins"

write_db $build/2_floorplan.odb
