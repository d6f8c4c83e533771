# ==============================================================================
# eco_clock.tcl   Trunk balance of the top on extracted parasitics
# ==============================================================================

# The trunks and the top's register tree were balanced on global-route
# parasitics, which put the trunks about 100 ps slower at SS than extraction
# did on top C, so after routing the partitions' registers were clocked up
# to 60 ps ahead of the top's. The same trim runs again here on the routed,
# extracted design and against the final partition's views, so that the
# balance rests on the wires as laid. Pads only go in: each trunk up to the
# latest, then the register tree or every trunk.
#
# On the routed top of 2026-12-22 the trim put one stage ahead of the
# register tree for an offset of 31.9 ps, which moved the top's registers,
# and the mean clock arrival that its port budgets count from, 19.5 ps
# later once routed. Partition 3's fill inputs went from +14.5 to -18.0 ps
# of setup at SS, behind the delay cells that their hold at FF needs. So the register tree keeps up to
# 15 ps of offset here, half the boundary skew budget.
source flow/tulcea_rdu/global_route.tcl

proc balance_clock {} {
  set changes [trim_trunks 15]
  puts "ECO trunk trim: $changes buffers"
  return $changes
}

# Trunk arrivals and the offset to the top's registers at SS, a line a clock
proc clock_report {} {
  set lines {}
  foreach clock {link_clk ring_clk} {
    lassign [trunk_balance $clock] arrivals latest offset
    lappend lines [format "%s trunks %s, offset %.1f ps" $clock \
      [join [lmap {pin arrival} $arrivals {format "%s %.1f" [lindex [split $pin /] 0] $arrival}] " "] $offset]
  }
  return $lines
}
