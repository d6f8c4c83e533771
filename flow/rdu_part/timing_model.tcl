# ==============================================================================
# timing_model.tcl   Partition Liberty view of one corner
# ==============================================================================

set build    $::env(BUILD_DIR)
set corner   $::env(VIEW_CORNER)

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
source flow/common/libraries.tcl
read_db $build/$::env(VIEW_DB)
source flow/common/parasitics.tcl

# The partition with its built trees: each clock pin's arcs carry the
# insertion delay of this corner (min_ and max_clock_tree_path), which the
# top's trunks are balanced against, and every arc its clock latency.
set timing_view      1
set clock_tree_built 1
read_sdc flow/rdu_part/func.sdc
set_propagated_clock [all_clocks]

# A routed database is extracted. Views of the tree stage, which let the top
# start before the partition is routed, take estimated wires. The extraction
# stays in the database until it is written and read back as SPEF: read
# directly, the views of 2026-12-22 and before timed every net with its pin
# capacitance alone.
if {$::env(VIEW_DB) eq "final.odb"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $build/reports/7_timing_model_$corner.spef
  read_spef $build/reports/7_timing_model_$corner.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name rdu_part_$corner -cell_name rdu_part $build/rdu_part_$corner.lib

# ------------------------------------------------------------------------------
# Constant outputs
# ------------------------------------------------------------------------------

# write_timing_model gives an output that a tie cell drives no arc at all, and
# the top would count it as an unconstrained endpoint. The view states the
# value of each such output instead.
proc tied_value {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
        set inst   [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    switch -glob [$driver getName] {
      TIELO*  { return 0 }
      TIEHI*  { return 1 }
      BUF*    { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

set view [open $build/rdu_part_$corner.lib r]
set text [read $view]
close $view

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set value [tied_value [$bterm getNet]]
  if {$value ne ""} {
    set pin_head "pin(\"[$bterm getName]\") \{\n      direction : output;\n"
    set text [string map [list $pin_head "$pin_head      function : \"$value\";\n"] $text]
  }
}

set view [open $build/rdu_part_$corner.lib w]
puts -nonewline $view $text
close $view
