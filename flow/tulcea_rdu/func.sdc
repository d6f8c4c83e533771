# ==============================================================================
# func.sdc   Top-level constraints, functional mode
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_en takes no case value, so that its paths to the SE pins of the scan
# flip-flops, the clock gates and the partitions are timed against its port
# budget. A constant on the port or on the SE pins would remove those checks.

# The chains leave the last partition for the top's registers across the
# die. Shift runs at the 10 ns shift period, where the shift mode times
# these paths at sign-off, so the flow (scan_en_free) gives them that period
# for setup and keeps their hold at the launch edge.
if {[info exists ::scan_en_free]} {
  set_multicycle_path -setup 10 -to [get_pins -hierarchical */SI]
  set_multicycle_path -hold  9  -to [get_pins -hierarchical */SI]
}

# Reserved core header bits are tied low inside the partition, and its timing
# view has no arc for a constant pin, so the constant is stated on the pins.
set_case_analysis 0 [get_pins {u_part*/core_header[17] u_part*/core_header[22] u_part*/core_header[23] u_part*/core_header[24]
                               u_part*/core_header[25] u_part*/core_header[26] u_part*/core_header[27] u_part*/core_header[28]
                               u_part*/core_header[29] u_part*/core_header[30] u_part*/core_header[31]}]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# link_clk interfaces
# ------------------------------------------------------------------------------

set link_outside [at_mean_arrival link_clk]

# Link receive. The link layer's CRC check ends late and its credit counter
# samples early, so 650 ps of the cycle are outside the block.
set link_inputs  [get_ports {link_flit[*] link_valid}]
set link_outputs [get_ports link_credit]
set_input_delay  {*}$link_outside -max 650 $link_inputs
set_input_delay  {*}$link_outside -min 0   $link_inputs
set_output_delay {*}$link_outside -max 650 $link_outputs
set_output_delay {*}$link_outside -min 0   $link_outputs

# Core ports
set core_inputs  [get_ports core*_ready]
set core_outputs [get_ports {core*_valid core*_header[*] core*_data[*]}]
set_input_delay  {*}$link_outside -max 450 $core_inputs
set_input_delay  {*}$link_outside -min 0   $core_inputs
set_output_delay {*}$link_outside -max 450 $core_outputs
set_output_delay {*}$link_outside -min 0   $core_outputs

# Tracker fill and writeback notice
set fill_inputs  [get_ports {fill*_valid fill*_id[*] fill*_core[*] fill*_line[*] fill*_kind
                             wbn*_valid wbn*_id[*] wbn*_core[*] wbn*_line[*]}]
set fill_outputs [get_ports {fill*_ready wbn*_ready}]
set_input_delay  {*}$link_outside -max 550 $fill_inputs
set_input_delay  {*}$link_outside -min 0   $fill_inputs
set_output_delay {*}$link_outside -max 550 $fill_outputs
set_output_delay {*}$link_outside -min 0   $fill_outputs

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

set ring_inputs  [get_ports {ring_in_valid ring_in_write ring_in_node[*] ring_in_addr[*] ring_in_wdata[*]}]
set ring_outputs [get_ports {ring_in_ready ring_out_*}]
set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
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
# meaning. Each is bounded instead, to reach every synchronizer of both
# levels within one link cycle. The zero input delay only names the clock.
set_input_delay 0 -clock link_clk [get_ports link_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {link_rst_n ring_rst_n}]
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
