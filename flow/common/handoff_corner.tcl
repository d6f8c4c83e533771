# ==============================================================================
# handoff_corner.tcl   Hand-off parasitics and timing view of one corner
# ==============================================================================

set build   $::env(BUILD_DIR)
set design  $::env(DESIGN)
set handoff $::env(HANDOFF_DIR)
set corner  $::env(HANDOFF_CORNER)

source flow/common/libraries.tcl
read_db $build/final.odb

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so the three corners' files hold the
# same parasitics. Each corner still gets its own file, named as the chip's
# flow looks it up.
source flow/common/extraction.tcl
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $handoff/${design}_$corner.spef

# ------------------------------------------------------------------------------
# Timing view of the top
# ------------------------------------------------------------------------------

# The partition's timing views are those of its own flow (make part-views).
if {$design ne "tulcea_rdu"} {
  exit
}

# Outputs held by tie cells, here or inside a partition, get no arc from
# write_timing_model, so their value is stated in the view instead.
set tied_outputs {}
foreach port [all_outputs] {
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    lappend tied_outputs [get_full_name $port] $value
  }
}

# The chip drives the inputs through its own nets, and write_timing_model
# would count the SDC's port driver into every arc, so the SDC is read with
# set_driving_cell turned off.
set clock_tree_built 1
rename ::set_driving_cell ::sdc_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SOURCE)/flow/$design/func.sdc
rename ::set_driving_cell {}
rename ::sdc_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

set view_file $handoff/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view_file

set view [open $view_file r]
set text [read $view]
close $view

foreach {name value} $tied_outputs {
  set pin_head "pin(\"$name\") \{\n      direction : output;\n"
  if {[string first $pin_head $text] < 0} {
    error "tied output $name not found in $view_file"
  }
  set text [string map [list $pin_head "$pin_head      function : \"$value\";\n"] $text]
}

set view [open $view_file w]
puts -nonewline $view $text
close $view
puts "tied outputs stated in the view: [expr {[llength $tied_outputs] / 2}]"
