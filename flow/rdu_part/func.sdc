# ==============================================================================
# func.sdc   Partition constraints, functional mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name link_clk -period 1000  [get_ports link_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_en takes no case value, so that its paths to the SE pins of the scan
# flip-flops and clock gates are timed against its port budget. A constant on
# the port or on the SE pins would remove those checks. The scan flip-flops'
# SI checks carry no condition on SE, so the chains are timed at link_clk in
# this mode either way.

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

# The partition's timing views are written without the input drivers: the top
# drives these pins through its own nets, and write_timing_model would add
# the driver to every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# link_clk interfaces
# ------------------------------------------------------------------------------

set link_outside [at_mean_arrival link_clk]

# Slot bus and credit lanes run register to register across a channel of the
# top. Each side keeps half the cycle less the hop wire (10 ps), so the
# outside takes 510 ps.
set hop_inputs  [get_ports {fwd_in[*] credit_in[*]}]
set hop_outputs [get_ports {fwd_out[*] credit_out[*]}]
set_input_delay  {*}$link_outside -max 510 $hop_inputs
set_input_delay  {*}$link_outside -min 0   $hop_inputs
set_output_delay {*}$link_outside -max 510 $hop_outputs
set_output_delay {*}$link_outside -min 0   $hop_outputs

# Core port, tracker fill and writeback notice: the top passes these straight
# from its own ports, whose budgets are 450 ps (core) and 550 ps (fill and
# notice) against its mean clock arrival. The partition keeps the top's
# share out of its own (specification, section "Port budgets of the
# pass-through ports"): for setup, the top's port buffer and wire to the
# partition pin, the boundary skew and the early derate on the top's clock
# trunk to the partition, 110 ps at SS; for hold, the boundary skew and the
# late derate on the trunk less the top's shortest wire, 40 ps at FF. So the
# partition sees 110 ps more outside delay and must hold its inputs' data
# 40 ps past its own mean clock, and its outputs' data 40 ps past it too.
set top_share_setup 110
set top_share_hold  40

set core_inputs  [get_ports core_ready]
set core_outputs [get_ports {core_valid core_header[*] core_data[*]}]
set_input_delay  {*}$link_outside -max [expr {450 + $top_share_setup}] $core_inputs
set_input_delay  {*}$link_outside -min [expr {-$top_share_hold}]       $core_inputs
set_output_delay {*}$link_outside -max [expr {450 + $top_share_setup}] $core_outputs
set_output_delay {*}$link_outside -min [expr {-$top_share_hold}]       $core_outputs

set fill_inputs  [get_ports {fill_valid fill_id[*] fill_core[*] fill_line[*] fill_kind
                             wbn_valid wbn_id[*] wbn_core[*] wbn_line[*]}]
set fill_outputs [get_ports {fill_ready wbn_ready}]
set_input_delay  {*}$link_outside -max [expr {550 + $top_share_setup}] $fill_inputs
set_input_delay  {*}$link_outside -min [expr {-$top_share_hold}]       $fill_inputs
set_output_delay {*}$link_outside -max [expr {550 + $top_share_setup}] $fill_outputs
set_output_delay {*}$link_outside -min [expr {-$top_share_hold}]       $fill_outputs

# Scan, half the period. Chains 0 to 6 hold link_clk flip-flops and chain 7
# the ring_clk ones, so chain 7's ports are timed to ring_clk (ring_clk
# interfaces below).
set scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                             scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                             scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$link_outside -max 500 $scan_inputs
set_input_delay  {*}$link_outside -min 0   $scan_inputs
set_output_delay {*}$link_outside -max 500 $scan_outputs
set_output_delay {*}$link_outside -min 0   $scan_outputs

# ------------------------------------------------------------------------------
# ring_clk interfaces
# ------------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

# The ring runs register to register across a channel, so each side keeps
# half the cycle less the hop wire.
set ring_inputs  [get_ports {ring_fwd_in_* ring_ret_in_*}]
set ring_outputs [get_ports {ring_fwd_out_* ring_ret_out_*}]
set_input_delay  {*}$ring_outside -max 5010 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 5010 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# Scan chain 7, half the period
set_input_delay  {*}$ring_outside -max 5000 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[7]}]

# scan_en reaches chain 7's flip-flops too, so it takes chain 7's budget
# against ring_clk as well.
set_input_delay  {*}$ring_outside -max 5000 -add_delay [get_ports scan_en]
set_input_delay  {*}$ring_outside -min 0    -add_delay [get_ports scan_en]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets assert asynchronously and are released through the two-stage
# synchronizers of each level, so their timing against the clocks has no
# meaning. Each is bounded instead: the top brings it to the farthest
# partition within half a link cycle, and the partition to its synchronizers
# within the other half. The zero input delay only names the clock.
set_input_delay 0 -clock link_clk [get_ports link_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports {link_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {link_rst_n ring_rst_n}]

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# The ring node and the link-domain registers meet only through a four-phase
# handshake with two-stage synchronizers, and the data is held until the
# synchronized request or acknowledge is seen. Each crossing is bounded to one
# link cycle, and its hold check has no meaning between asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks link_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks ring_clk]

# scan_en has a delay against each clock, and its paths to the other clock's
# registers are no transfer, but the 1 ns bound above would fail them. Its
# paths to the ring_clk registers, from both delays, are bounded to one
# ring_clk cycle, and its hold there is still checked against ring_clk. Its
# paths from the ring_clk delay to the link_clk registers get the same bound,
# and the link_clk delay times those registers.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -through [get_ports scan_en]
