# ==============================================================================
# global_place.tcl   Timing-driven global placement and design repair
# ==============================================================================

set build    $::env(BUILD_DIR)
set design   $::env(DESIGN)

source flow/common/libraries.tcl
read_db $build/4_scan.odb

# A level may pad its cells for pin access (flow/DESIGN/placement.tcl).
set gpl_padding {}
if {[file exists flow/$design/placement.tcl]} {
  source flow/$design/placement.tcl
}
source flow/common/dont_use.tcl
source flow/common/parasitics.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Shift paths are timed at the functional clock here, so that they get hold
# repair in the same run.
set scan_en_free 1

utl::redirectStringBegin
read_sdc flow/$design/func.sdc
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {[regexp -line {^.*(not found|no valid objects).*$} $messages line]} {
  error "a constraint matches nothing: $line"
}

utl::redirectStringBegin
check_setup -verbose
set messages [utl::redirectStringEnd]
if {$messages ne ""} {
  puts $messages
  error "the constraints leave endpoints, clocks or delays open"
}

# ------------------------------------------------------------------------------
# Netlist preparation
# ------------------------------------------------------------------------------

# Synthesis leaves one tie cell a module; each load gets its own before the
# placer sees them, and every port gets a buffer.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
buffer_ports

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The platform's 25% routing capacity reduction, on the level's own layers
set_global_routing_layer_adjustment * 0.25
global_placement -timing_driven -routability_driven -density 0.60 {*}$gpl_padding

# ------------------------------------------------------------------------------
# Design repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Macros stay fixed, inside the core and clear of each other.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Every supply pin is on its net, the new buffers' too. The grid itself is
# checked once the cells sit on their rows.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}

write_db $build/5_global_place.odb
