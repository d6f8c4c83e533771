# ==============================================================================
# compare_floorplan.tcl   Floorplan and power grid against a base database
# ==============================================================================

set base_file  $::env(BASE_DB)
set check_file $::env(CHECK_DB)
set shown      20

foreach file [list $base_file $check_file] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

proc rect_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ------------------------------------------------------------------------------
# Facts of one database
# ------------------------------------------------------------------------------

# Each group is a dictionary from a name to what must match, so that both
# sides compare key by key. Grid shapes carry no names and are counted.
proc facts_of {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]

  dict set facts outline design [$block getName]
  dict set facts outline units  [$block getDbUnitsPerMicron]
  dict set facts outline die    [rect_of [$block getDieArea]]
  dict set facts outline core   [rect_of [$block getCoreArea]]
  dict set facts outline routing [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer] \
    [$block getMinLayerForClock] [$block getMaxLayerForClock]]

  dict set facts rows {}
  foreach row [$block getRows] {
    dict set facts rows [$row getName] [list [[$row getSite] getName] {*}[$row getOrigin] \
      [$row getOrient] [$row getDirection] [$row getSiteCount] [$row getSpacing]]
  }

  dict set facts tracks {}
  foreach grid [$block getTrackGrids] {
    dict set facts tracks [[$grid getTechLayer] getName] [list [$grid getGridX] [$grid getGridY]]
  }

  dict set facts macros {}
  dict set facts taps {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set place  [list [$master getName] [$inst getOrient] {*}[$inst getLocation] [$inst getPlacementStatus]]
    if {[$master isBlock]} {
      dict set facts macros [$inst getName] $place
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
      dict set facts taps [$inst getName] $place
    }
  }

  set keepouts {}
  foreach blockage [$block getBlockages] {
    dict incr keepouts [list {*}[rect_of [$blockage getBBox]] [$blockage isSoft] [$blockage getMaxDensity]]
  }
  dict set facts keepouts $keepouts

  dict set facts pins {}
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] {*}[rect_of $box]]
      }
    }
    dict set facts pins [$bterm getName] [lsort $shapes]
    if {[$bterm getSigType] ni {POWER GROUND} && [llength $shapes]} {
      incr signal_pins
    }
  }
  dict set facts outline signal_pins $signal_pins

  set grid {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          set layer [$via getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        dict incr grid [list [$net getName] $layer {*}[rect_of $shape] [$shape getWireShapeType]]
      }
    }
  }
  dict set facts grid $grid

  odb::dbDatabase_destroy $db
  return $facts
}

set base  [facts_of $base_file]
set check [facts_of $check_file]

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

puts "base  $base_file"
puts "check $check_file"

set differences 0
foreach group {outline rows tracks macros taps keepouts pins grid} {
  set base_group  [dict get $base $group]
  set check_group [dict get $check $group]
  set found {}
  foreach key [lsort -dictionary [dict keys $base_group]] {
    if {![dict exists $check_group $key]} {
      lappend found "$key missing"
    } elseif {[dict get $check_group $key] ne [dict get $base_group $key]} {
      lappend found "$key {[dict get $check_group $key]}, base {[dict get $base_group $key]}"
    }
  }
  foreach key [lsort -dictionary [dict keys $check_group]] {
    if {![dict exists $base_group $key]} {
      lappend found "$key added"
    }
  }

  # Group labels in the singular, as the differences print them
  set label [dict get {outline outline rows row tracks tracks macros macro taps tap
                       keepouts keep-out pins pin grid grid} $group]
  foreach line [lrange $found 0 [expr {$shown - 1}]] {
    puts "DIFF $label $line"
  }
  if {[llength $found] > $shown} {
    puts "DIFF $label ... [expr {[llength $found] - $shown}] more"
  }
  puts [format "%-9s %6d in the base, %6d here, %6d differ" $group [dict size $base_group] [dict size $check_group] [llength $found]]
  incr differences [llength $found]
}

puts "signal pins [dict get $check outline signal_pins] here, [dict get $base outline signal_pins] in the base"
set shapes 0
dict for {key count} [dict get $check grid] {
  incr shapes $count
}
puts "grid shapes $shapes here"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$differences} {
  puts "compare_floorplan: FAIL, $differences differences"
  exit 1
}
puts "compare_floorplan: PASS"
