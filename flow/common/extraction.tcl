# ==============================================================================
# extraction.tcl   Cut resistances for the flow's own extractions
# ==============================================================================

# The kit's technology LEF gives its cut layers no resistance, and OpenRCX
# takes a via's resistance from the technology, so every extraction of the
# flow counted each via as a short. Sign-off extracts with the resistance
# of each cut that the platform's setRC.tcl gives the estimates. The same
# figures are read from that file and set on the cut layers before each
# extraction, so that the flow's repairs, the partition's timing views, the
# hand-off SPEF and the layout check see the wires as sign-off does. On the
# partition of 2026-12-23 the repair stage, which extracted without them,
# left 15 pins over the slew limit at SS that sign-off then found.

proc set_cut_resistances {} {
  set file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set count 0
  foreach {match layer kohm} [regexp -all -inline {set_layer_rc -via (V[0-9]+) -resistance ([0-9.Ee+-]+)} $text] {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL"} {
      error "extraction: no cut layer $layer in the technology"
    }
    $cut setResistance [expr {$kohm * 1000.0}]
    incr count
  }
  if {$count != 8} {
    error "extraction: $count cut resistances in $file, where V1 to V8 were expected"
  }
  puts "extraction: resistances of $count cut layers from $file"
}
