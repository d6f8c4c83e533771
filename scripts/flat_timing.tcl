# ==============================================================================
# flat_timing.tcl   Flat timing of the top and its four partitions
# ==============================================================================

set root     [file dirname [file dirname [file normalize [info script]]]]
set mode     $::env(FLAT_MODE)
set out      $::env(FLAT_OUT)
set corners  [expr {[info exists ::env(FLAT_CORNERS)] ? $::env(FLAT_CORNERS) : {SS FF}}]
set parts    {u_part0 u_part1 u_part2 u_part3}
set failures {}

# Both levels' extractions are stitched at the partition pins, so every
# routed net with a load is annotated. A few unannotated nets are allowed
# for the nets that an extraction holds under names that the reader misses.
set unannotated_max 8

file mkdir $out
set summary [open $out/summary.txt w]

proc fail {reason} {
  lappend ::failures $reason
  puts "FLAT: $reason"
}

proc stop {reason} {
  say "FLAT TIMING FAIL: $reason"
  close $::summary
  exit 1
}

proc say {line} {
  puts $line
  puts $::summary $line
}

proc progress {name} {
  puts [format "FLAT: %s at %.0f s" $name [elapsed_run_time]]
}

# Slack in ps, or none where OpenSTA found no path and gives infinity
proc ps {seconds} {
  if {abs($seconds) > 1e20} {
    return "none"
  }
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc heading {file text} {
  set stream [open $file a]
  puts $stream "\n==== $text\n"
  close $stream
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set parasitics [expr {[info exists ::env(FLAT_PARASITICS)] ? $::env(FLAT_PARASITICS) : "spef"}]
if {$parasitics ni {spef none}} {
  stop "FLAT_PARASITICS is $parasitics, not spef or none"
}

set inputs [list TOP_NETLIST PART_NETLIST]
if {$parasitics eq "spef"} {
  foreach corner $corners {
    lappend inputs TOP_SPEF_$corner PART_SPEF_$corner
  }
}
foreach corner $corners {
  if {$corner ni {SS FF}} {
    stop "FLAT_CORNERS holds $corner, and only SS and FF are read"
  }
}
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "missing file: $name is not set"
  }
  if {![file readable $::env($name)]} {
    stop "missing file: $name = $::env($name)"
  }
}

# The top's constraints of the mode; a planted fault names another file.
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$root/flow/tulcea_rdu/$mode.sdc"}]
if {![file readable $sdc]} {
  stop "missing file: no constraints for mode $mode ($sdc)"
}

set extra [expr {[info exists ::env(FLAT_EXTRA_SDC)] ? $::env(FLAT_EXTRA_SDC) : ""}]
if {$extra ne "" && ![file readable $extra]} {
  stop "missing file: FLAT_EXTRA_SDC = $extra"
}

if {[info exists ::env(FLAT_THREADS)]} {
  sta::set_thread_count $::env(FLAT_THREADS)
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The cell views of the flow's repair stages, corner by corner
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212

foreach corner $corners {
  set libraries($corner) {}
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libraries($corner) {*}[glob $platform/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*]
    }
  }
  lappend libraries($corner) {*}[glob $platform/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*]
  lappend libraries($corner) {*}[glob $platform/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*]

  # The register files ship a typical view only.
  lappend libraries($corner) $platform/fakeregfile_64x64.lib $platform/fakeregfile_128x64.lib
}

foreach file [lsort -unique [concat {*}[lmap corner $corners { set libraries($corner) }]]] {
  read_liberty $file
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The partition's netlist takes the place of its timing view, so no rdu_part
# Liberty is read. A warning of the reader or the linker is a port or a
# module that does not match between the levels.
sta::redirect_string_begin
set failed [catch {
  read_verilog $::env(PART_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -no_black_boxes tulcea_rdu
} message]
set linked [sta::redirect_string_end]
if {$failed} {
  stop "unlinked: $message"
}
set warnings [regexp -all -inline -line {^Warning.*$} $linked]
foreach warning $warnings {
  puts $warning
}
if {[llength $warnings]} {
  stop "unlinked: [llength $warnings] warnings while linking, the first: [lindex $warnings 0]"
}

foreach part $parts {
  set instance [sta::find_instance $part]
  if {$instance eq "NULL"} {
    stop "unlinked: the top has no instance $part"
  }
  if {[$instance is_leaf] || [[$instance cell] name] ne "rdu_part"} {
    stop "unlinked: $part is [[$instance cell] name], not the rdu_part netlist"
  }
}
set copies [llength [get_cells -quiet -filter "ref_name == rdu_part" *]]
if {$copies != [llength $parts]} {
  stop "unlinked: the top holds $copies partitions, not [llength $parts]"
}
progress "linked"

# ------------------------------------------------------------------------------
# Parasitics and scenes
# ------------------------------------------------------------------------------

# Each corner's files go into one named set, so that the partition's
# extraction, read once for each copy, joins the top's at the partition pins.
foreach corner $corners {
  if {$parasitics eq "spef"} {
    read_spef -name flat_$corner $::env(TOP_SPEF_$corner)
    foreach part $parts {
      read_spef -name flat_$corner -path $part $::env(PART_SPEF_$corner)
    }
    define_scene $corner -liberty $libraries($corner) -spef flat_$corner
  } else {
    define_scene $corner -liberty $libraries($corner)
  }
}

# A driver with no load (a tree's dummy load, an unused register file bit)
# has nothing to annotate, and a tie cell's net carries no timing. Both are
# counted apart, and every other driver without parasitics counts against
# the bound.
proc unannotated {listing} {
  set counts {loose 0 tie 0 other 0}
  set names {}
  set section ""
  foreach line [split $listing "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section whole
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partly
    } elseif {[regexp {^ (\S.*)$} $line -> name] && $section ne ""} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        stop "unparsed annotation report: no pin $name"
      }
      set port [$pin liberty_port]
      if {$port ne "NULL" && [$port function] in {0 1}} {
        dict incr counts tie
      } elseif {$section eq "whole" && ![llength [get_timing_edges -from $pin]]} {
        dict incr counts loose
      } else {
        dict incr counts other
        lappend names $name
      }
    }
  }
  return [list $counts $names]
}

set annotation {}
if {$parasitics eq "spef"} {
  foreach corner $corners {
    sta::redirect_string_begin
    report_parasitic_annotation -name flat_$corner -report_unannotated
    set listing [sta::redirect_string_end]
    set file [open $out/unannotated_$corner.txt w]
    puts $file $listing
    close $file
    if {![regexp {Found (\d+) unannotated drivers} $listing -> whole]
        || ![regexp {Found (\d+) partially unannotated drivers} $listing -> partly]} {
      stop "unparsed annotation report at $corner (unannotated_$corner.txt)"
    }
    lassign [unannotated $listing] counts names
    if {[dict get $counts loose] + [dict get $counts tie] + [dict get $counts other] != $whole + $partly} {
      stop "unparsed annotation report at $corner (unannotated_$corner.txt)"
    }
    lappend annotation [list $corner [dict get $counts other] [dict get $counts tie] [dict get $counts loose]]
    if {[dict get $counts other] > $unannotated_max} {
      stop "$corner: [dict get $counts other] nets unannotated or partly annotated, above $unannotated_max, the first [lindex $names 0] (unannotated_$corner.txt)"
    }
  }
} else {
  fail "no parasitics read (FLAT_PARASITICS = none), so no figure is final"
}
progress "parasitics read"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The top's constraints apply flat, since clocks, derates, resets and
# crossings are stated on ports, clocks and library cells. Their case
# analysis on the reserved header pins now lands on hierarchical pins that
# the partition ties low anyway.
#
# The port budgets count from the register whose clock arrival is nearest
# the mean (the sign-off helper's at_mean_arrival). At the top's sign-off the
# partitions are hardened blocks, so the mean is that of the top's own
# registers. Flat, the helper would count the partitions' 52,000 registers
# too, which moved the reference of 2026-12-23 about 90 ps earlier than
# the top's at FF (u_part2's staging registers against the top's link
# receive registers), and every port budget with it. The same rule is kept
# here over the registers outside the partitions, so that both checks time
# the ports against one reference.
proc top_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    stop "top_mean_arrival: $clock reaches no propagated register"
  }
  set own [dict create]
  dict for {pin corners} $pins {
    if {![string match u_part* [sta::get_full_name $pin]]} {
      dict set own $pin $corners
    }
  }
  if {![dict size $own]} {
    stop "top_mean_arrival: $clock reaches no register of the top"
  }
  set sums [dict create]
  dict for {pin corners} $own {
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  set means [dict map {corner values} $sums {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]
  set ranked {}
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    stop "top_mean_arrival: $name reaches every register of the top inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  say "Port reference of $name: $label, [ps $off] ps from the mean of [dict size $own] top registers"
  return [list -clock $name -reference_pin $pin]
}

set stream [open $sdc r]
set text [read $stream]
close $stream
set calls [regsub -all {\[at_mean_arrival } $text {[top_mean_arrival } text]
if {$calls == 0} {
  stop "$sdc calls at_mean_arrival nowhere, so no port reference was set"
}
set flat_sdc $out/$mode.flat.sdc
set stream [open $flat_sdc w]
puts $stream "# Generated by scripts/flat_timing.tcl from $sdc: at_mean_arrival -> top_mean_arrival"
puts -nonewline $stream $text
close $stream

set ::clock_tree_built 1
read_sdc $flat_sdc

# The partition's data buffer register files have a typical view only. Its
# own constraints double their derate, and the top's leave them out because
# the top holds none.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

set_propagated_clock [all_clocks]

# Constraints of a study or a test case, read last
if {$extra ne ""} {
  read_sdc $extra
}
progress "constraints read"

# ------------------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------------------

set paths $out/paths.rpt
file delete $paths

say "Flat timing of tulcea_rdu, $mode mode, [join $corners { and }] (ps)"
say ""
if {[llength $annotation]} {
  say [format "%-8s %12s %12s %12s" Corner "Unannotated" "Tie cells" "No load"]
  foreach row $annotation {
    say [format "%-8s %12s %12s %12s" {*}$row]
  }
  say ""
}

say [format "%-8s %10s %14s %10s %14s" Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set row [list $corner]
  foreach side {max min} check {setup hold} {
    set worst [sta::worst_slack_scene $scene $side]
    set total [sta::total_negative_slack_scene_cmd $scene $side]
    lappend row [ps $worst] [ps $total]
    if {[ps $worst] eq "none"} {
      fail "$corner $check: no check found"
    } elseif {$worst < 0} {
      fail "$corner $check violated, worst [ps $worst] ps, total [ps $total] ps"
    }
    heading $paths "worst $check path at $corner"
    report_checks -scenes $corner -path_delay $side -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $paths
  }
  say [format "%-8s %10s %14s %10s %14s" {*}$row]
}
say ""
progress "whole design"

# ------------------------------------------------------------------------------
# Level boundaries
# ------------------------------------------------------------------------------

# The hops that only flat timing sees whole: the decode register into
# partition 0, the slot bus from each partition into the next, and the
# credit lanes back west.
set hops [list "decode > part 0" [get_pins -quiet {u_part0/fwd_in[*]}]]
foreach from {0 1 2} to {1 2 3} {
  lappend hops "part $from > part $to" [get_pins -quiet "u_part$to/fwd_in\[*\]"]
}
lappend hops "credit part 0 > decode" [get_pins -quiet {u_part0/credit_out[*]}]
foreach from {1 2 3} to {0 1 2} {
  lappend hops "credit part $from > part $to" [get_pins -quiet "u_part$from/credit_out\[*\]"]
}

set header [list Hop]
foreach corner $corners {
  lappend header "$corner setup" "$corner hold"
}
set columns "%-24s[string repeat { %10s} [expr {2 * [llength $corners]}]]"
say [format $columns {*}$header]

foreach {hop pins} $hops {
  if {![llength $pins]} {
    fail "$hop: no partition pins found"
    continue
  }
  set row [list $hop]
  foreach corner $corners {
    foreach side {max min} check {setup hold} {
      set ends [find_timing_paths -through $pins -scenes $corner -path_delay $side -sort_by_slack]
      if {![llength $ends]} {
        lappend row none
        fail "$hop: $corner $check: no path found"
        continue
      }
      set worst [[lindex $ends 0] slack]
      lappend row [ps $worst]
      if {$worst < 0} {
        fail "$hop: $corner $check violated, [ps $worst] ps"
      }
      heading $paths "$hop, $check at $corner"
      report_checks -through $pins -scenes $corner -path_delay $side -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $paths
    }
  }
  say [format $columns {*}$row]
}
say ""
progress "level boundaries"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
  say "FLAT TIMING FAIL ($mode)"
  foreach failure $failures {
    say "  $failure"
  }
  close $summary
  exit 1
}
say "FLAT TIMING PASS ($mode)"
close $summary
