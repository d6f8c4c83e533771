# ==============================================================================
# report_placed.tcl   Area, cell mix and worst paths after placement
# ==============================================================================

set report_file $build/reports/6_detail_place.rpt
set dbu         [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Area and cell mix
# ------------------------------------------------------------------------------

set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set cells      0
set flops      0
set slvt       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name   [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^(SDF|DFF)} $name]} {
      incr flops
    }
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}

set report [open $report_file w]
puts $report "Placed $design"
puts $report ""
puts $report [format "  %-28s %10.1f um2" "core area" $core_area]
puts $report [format "  %-28s %10.1f um2" "standard cell area" $cell_area]
puts $report [format "  %-28s %10.1f um2" "tap and end cap area" $tap_area]
puts $report [format "  %-28s %10.1f um2" "macro area" $macro_area]
puts $report [format "  %-28s %10.1f %%" "utilization" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report [format "  %-28s %10d" "standard cells" $cells]
puts $report [format "  %-28s %10d" "flip-flops" $flops]
puts $report [format "  %-28s %10.1f %%" "SLVT share of cells" [expr {100.0 * $slvt / $cells}]]
puts $report ""

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

# Logic levels count the combinational cells that drive along the path, the
# buffers and inverters among them apart.
proc path_levels {path_end} {
  set levels  0
  set buffers 0
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_property $inst ref_name]
    if {[regexp {^(SDF|DFF|ICG|fakeregfile|rdu_part)} $cell]} {
      continue
    }
    incr levels
    if {[regexp {^(BUF|INV|HB)} $cell]} {
      incr buffers
    }
  }
  return [list $levels $buffers]
}

puts $report [format "  %-12s %10s" "setup WNS" [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]]
puts $report [format "  %-12s %10s" "setup TNS" [format "%.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
puts $report ""
puts $report [format "  %8s  %6s  %7s  %-12s  %-44s  %s" slack levels buffers capture startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  set path  [$path_end path]
  set start [[$path start_path] pin]
  lassign [path_levels $path_end] levels buffers
  set clock [$path_end target_clk]
  if {[$path_end is_path_delay]} {
    set group max_delay
  } elseif {$clock eq "NULL"} {
    set group unclocked
  } else {
    set group [get_name $clock]
  }
  puts $report [format "  %8.1f  %6d  %7d  %-12s  %-44s  %s" \
    [sta::time_sta_ui [$path_end slack]] $levels $buffers $group \
    [get_full_name $start] [get_full_name [$path_end pin]]]
}
close $report

report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

puts [exec cat $report_file]
