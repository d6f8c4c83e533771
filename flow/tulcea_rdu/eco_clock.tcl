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

#
# The repairs then work on the trimmed trunks as routed and extracted. In
# make signoff-base at f3a6dbd they worked on the pads' placement estimates
# and on the trunk nets' extraction from before the trim: the stage read FF
# hold -3.9 ps before the trim and repaired it, and its extraction after
# routing read -14.8 ps at partition 3's fill inputs, which sign-off found
# at -13.86 ps. So the trim is legalised, routed and extracted here, and the
# stage goes on from that database as from a routed one (returning no
# change, so that eco.tcl reads no estimates over it).
proc balance_clock {} {
  set changes [trim_trunks 15]
  puts "ECO trunk trim: $changes buffers"
  if {$changes > 0} {
    route_trim
  }
  return 0
}

# Legalises and routes the trim, extracts the routed top, reads the
# extraction back at each corner, and opens a new incremental global route,
# with the nets' signatures and the cells' places taken again so that the
# repair's own routing later lays only what the repair changes.
proc route_trim {} {
  global build corners places_before signatures_before
  legalize $places_before
  unroute_changed $signatures_before
  global_route -end_incremental
  puts "ECO trunk trim: [unrouted_nets] nets to route"
  set log $build/logs/11_eco_trim_route.log
  file delete $log
  set retries [route_changes $log $build/reports/11_eco_trim_drc.rpt]
  puts "ECO trunk trim: routed, $retries reruns on DRT-1231"
  if {[unrouted_nets] > 0} {
    error "ECO trunk trim: [unrouted_nets] nets left without wires after routing"
  }

  # Extraction drops the router's patches (eco.tcl, extracted parasitics),
  # so each wire is kept in a copy and put back.
  set block [ord::get_db_block]
  set copies {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      lappend copies $net $copy
    }
  }
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $build/reports/11_eco_trimmed.spef
  foreach {net copy} $copies {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
  }
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $build/reports/11_eco_trimmed.spef
  }
  foreach line [clock_report] {
    puts "ECO trunk trim, routed: $line"
  }

  set signatures_before [net_signatures]
  set places_before     [cell_places]
  global_route -start_incremental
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
