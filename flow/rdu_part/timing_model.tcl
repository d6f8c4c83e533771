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
  source flow/common/extraction.tcl
  set_cut_resistances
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

# ------------------------------------------------------------------------------
# Slew limit at the pins
# ------------------------------------------------------------------------------

# write_timing_model writes no slew limit, so the top's repair and sign-off
# checked none at the partition's pins. In flat timing of make signoff-base
# at 38146d2 a BUFx2 port buffer of u_part1 drove scan_out[0] into 83.7 fF
# of top wire at 555.6 ps, and the delay cell behind u_part2's scan_in[0]
# then took 559 ps: a setup miss of 57.4 ps that neither level saw. The
# kit's cells carry a limit of 320 ps on every pin, and so does the view.
set units "  voltage_unit                   : \"1v\";\n"
if {[string first $units $text] < 0} {
  error "timing view $corner: no voltage_unit line to put the slew limit after"
}
set text [string map [list $units "$units  default_max_transition         : 320;\n"] $text]

# ------------------------------------------------------------------------------
# Mean register insertion
# ------------------------------------------------------------------------------

# The top balances its trunks so that the partition's registers are clocked,
# on average, with its own (review finding R9). The view's
# max_clock_tree_path is the latest register's late arrival, which sat
# 42 ps after the mean at SS on the partition of make signoff-base at
# 38146d2, so a top balanced on it clocked the partitions that much early.
# The mean of the registers' clock arrivals, midway between early and late,
# as the sign-off helper's mean_clock_arrival measures it (register files
# aside), goes into the view as a comment for the top's trunk balance.
set insertions {}
foreach clock {link_clk ring_clk} {
  set mean [mean_clock_arrival $clock]
  if {$mean <= 0} {
    error "timing view $corner: no mean clock arrival for $clock"
  }
  append insertions [format "  /* mean_register_insertion %s %.2f */\n" $clock $mean]
}
set head "library (rdu_part_$corner) \{\n"
if {[string first $head $text] != 0} {
  error "timing view $corner: the view does not start with its library line"
}
set text [string map [list $head "$head$insertions"] $text]
puts -nonewline "timing view $corner: $insertions"

set view [open $build/rdu_part_$corner.lib w]
puts -nonewline $view $text
close $view
