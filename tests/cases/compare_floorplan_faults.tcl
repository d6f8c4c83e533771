# ==============================================================================
# compare_floorplan_faults.tcl   Partition grid with planted floorplan faults
# ==============================================================================

read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

# Core port valid one M5 track east
set box [lindex [[lindex [[$block findBTerm core_valid] getBPins] 0] getBoxes] 0]
set x   [expr {([$box xMin] + [$box xMax]) / 2000.0 + 0.048}]
set y   [expr {([$box yMin] + [$box yMax]) / 2000.0}]
place_pin -pin_name core_valid -layer M5 -location [list $x $y] -pin_size {0.024 0.192}

# Tracker SRAM of bank 2 one site east
foreach inst [$block getInsts] {
  if {[string match {u_tracker/g_bank*2*u_macro} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 54}] $y
    $inst setPlacementStatus LOCKED
  }
}

# One M5 strap of VDD taken out
set strap ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach shape [$swire getWires] {
    if {$strap eq "" && ![$shape isVia] && [[$shape getTechLayer] getName] eq "M5"} {
      set strap $shape
    }
  }
}
if {$strap eq ""} {
  error "VDD has no M5 strap to take out"
}
odb::dbSBox_destroy $strap

write_db $::env(FAULT_DB)
