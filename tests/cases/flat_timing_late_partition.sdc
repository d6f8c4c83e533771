# ==============================================================================
# flat_timing_late_partition.sdc   Link clock into partition 1 held 300 ps
# ==============================================================================

# Every first sink of the link clock inside partition 1 gets a 300 ps wire
# from the top, as if its clock pin were balanced as a plain sink.
foreach load [get_pins -of_objects [get_nets u_part1/link_clk]] {
  foreach edge [get_timing_edges -to $load] {
    foreach scene [get_scenes] {
      set_assigned_delay -net -scene $scene -from [$edge from_pin] -to $load 300
    }
  }
}
