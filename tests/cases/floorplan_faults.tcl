# ==============================================================================
# floorplan_faults.tcl   Placed partition with planted floorplan faults
# ==============================================================================

read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

# Tracker SRAM turned upside down
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus LOCKED
    break
  }
}

# East twin of one slot bus bit a track higher than the west pin
set box [lindex [[lindex [[$block findBTerm {fwd_out[7]}] getBPins] 0] getBoxes] 0]
set x   [expr {([$box xMin] + [$box xMax]) / 2000.0}]
set y   [expr {([$box yMin] + [$box yMax]) / 2000.0 + 0.048}]
place_pin -pin_name {fwd_out[7]} -layer M4 -location [list $x $y] -pin_size {0.192 0.024}

# Core port valid moved to the west edge
place_pin -pin_name core_valid -layer M4 -location {0 20} -pin_size {0.192 0.024} -force_to_die_boundary

# Signals allowed onto M7
set_routing_layers -signal M2-M7

# Outline a row taller than the frozen one
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 270}]]

write_db $::env(FAULT_DB)
