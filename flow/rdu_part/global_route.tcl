# ==============================================================================
# global_route.tcl   Partition hooks of the global-route stage
# ==============================================================================

# Nothing to trim before repair: the partition's trees are the tree builder's.
proc after_global_route {} {
}

# ------------------------------------------------------------------------------
# Hold misses that repair leaves
# ------------------------------------------------------------------------------

# On the frozen partition, hold repair left the skid registers of the fill
# input up to 12.0 ps short at FF (RSZ-0064, u_tracker/fill_skid[0][37] from
# fill_line[36]) while their own setup at SS had 73 ps: repair put its delay
# cell on the port's net, which also feeds fill_skid[1][*] with 0.1 ps of
# setup, and then stopped. Each such endpoint gets a delay cell of its own
# ahead of its data pin.
source flow/common/hold_touchup.tcl

proc after_hold_repair {} {
  for {set round 0} {$round < 3} {incr round} {
    set plan [hold_touchups 8]
    if {[llength $plan] == 0} {
      break
    }
    global_route -start_incremental
    insert_touchups $plan
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -placement
    estimate_parasitics -global_routing
  }
}
