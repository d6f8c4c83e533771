# ==============================================================================
# layout_faults_tulcea_rdu.tcl   Top level with planted layout target faults
# ==============================================================================

read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lmap pair [lsort -dictionary -index 0 [lmap inst $found {list [$inst getName] $inst}]] {lindex $pair 1}]
}

# The first register that a net reaches through buffers and hold buffers
proc register_behind {net} {
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $name]} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} $name]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  error "no register behind the net"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

proc move_to {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# First ingress SRAM 4 um west, widening its pin channel past 12 um
set sram [lindex [instances_of fakeregfile_64x64] 0]
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setLocation [expr {$x - 4 * $dbu}] $y
$sram setPlacementStatus LOCKED

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# LVT cells turned SLVT until they are 30% of the logic
set db    [ord::get_db]
set logic {}
set slvt  0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![string match *_ASAP7_75t_* $name]} {
    continue
  }
  lappend logic $inst
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set target [expr {int(0.30 * [llength $logic])}]
foreach inst $logic {
  if {$slvt >= $target} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name]} {
    continue
  }
  set twin [$db findMaster [regsub {_L$} $name _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set port_net [[$block findBTerm link_clk] getNet]
set root_net "NULL"
foreach iterm [$port_net getITerms] {
  if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set root_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$root_net eq "NULL"} {
  error "link_clk has no clock tree to plant faults in"
}

# Link input register of flit bit 0 clocked straight from the root buffer
set input_register [register_behind [[$block findBTerm {link_flit[0]}] getNet]]
move_to [$input_register findITerm CLK] $root_net

# Partition 1 clocked from the leaf of a link input register, one partition
# insertion delay late
set leaf_net [[[register_behind [[$block findBTerm {link_flit[1]}] getNet]] findITerm CLK] getNet]
move_to [[lindex [instances_of rdu_part] 1] findITerm link_clk] $leaf_net

# Leaf buffer of the first ingress SRAM's read clock made a weak hold buffer
set leaf [driver_of [[[lindex [instances_of fakeregfile_64x64] 0] findITerm rclk] getNet]]
$leaf swapMaster [$db findMaster HB1xp67_ASAP7_75t_L]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc centre {name} {
  global block dbu
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
}

# Two flit bits swapped on the west edge
set low  [centre {link_flit[10]}]
set high [centre {link_flit[11]}]
place_pin -pin_name {link_flit[10]} -layer M4 -location $high -pin_size {0.192 0.024} -force_to_die_boundary
place_pin -pin_name {link_flit[11]} -layer M4 -location $low  -pin_size {0.192 0.024} -force_to_die_boundary

# Link valid moved to the north edge
place_pin -pin_name link_valid -layer M5 -location {100 1000} -pin_size {0.024 0.192} -force_to_die_boundary

# Core port 2 valid a micron east of its partition pin
lassign [centre core2_valid] x y
place_pin -pin_name core2_valid -layer M5 -location [list [expr {$x + 1.0}] $y] -pin_size {0.024 0.192} -force_to_die_boundary

write_db $::env(FAULT_DB)
