# ==============================================================================
# global_route.tcl   Partition hooks of the global-route stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Repair margin at the register files
# ------------------------------------------------------------------------------

# The partition's trees are the tree builder's, so nothing is trimmed before
# repair. Paths into the register files' write data came out of detailed
# routing 19.8 ps worse in setup at SS and 15.7 ps worse in hold at FF than
# global route had estimated them (whole run of the routed partition,
# 2026-12-22), while the rest of the partition kept its estimates. Their
# clock pins get that much more uncertainty for the repairs of this stage
# only; sign-off reads func.sdc unchanged.
set regfile_cells      [get_cells -hierarchical -filter {ref_name =~ fakeregfile_*}]
set regfile_clock_pins [concat [get_pins -of_objects $regfile_cells -filter {name == wclk}] \
                               [get_pins -of_objects $regfile_cells -filter {name == rclk}]]
set regfile_margin_setup 25
set regfile_margin_hold  15

proc repair_margins {} {
  set_clock_uncertainty -setup [expr {30 + $::regfile_margin_setup}] $::regfile_clock_pins
  set_clock_uncertainty -hold  [expr {8 + $::regfile_margin_hold}]   $::regfile_clock_pins
  puts "global route: [llength $::regfile_clock_pins] register-file clock pins repaired with\
    $::regfile_margin_setup ps more setup and $::regfile_margin_hold ps more hold uncertainty"
}

proc after_repair {} {
  set_clock_uncertainty -setup 30 $::regfile_clock_pins
  set_clock_uncertainty -hold  8  $::regfile_clock_pins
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

# One round, in a session of its own after hold repair (step 2 of the
# stage): the next session legalises the cells and routes them.
proc after_hold_repair {} {
  insert_touchups [hold_touchups 8]
}
