# ==============================================================================
# shift.sdc   Partition constraints, scan shift mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name link_clk -period 10000 [get_ports link_clk]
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

# scan_en takes no case value, so that its rise into shift and its fall out
# of it are timed to the SE pins at the shift clock. The functional paths
# through D are then timed at the shift period too, a setup check no tighter
# than the functional mode's and the same hold check.

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# link_clk interfaces
# ------------------------------------------------------------------------------

set link_outside [at_mean_arrival link_clk]

# Every port takes 40% of the shift period. Scan chain 7 holds the ring_clk
# flip-flops, so its ports are timed to ring_clk.
set link_inputs  [get_ports {fwd_in[*] credit_in[*] core_ready
                             fill_valid fill_id[*] fill_core[*] fill_line[*] fill_kind
                             wbn_valid wbn_id[*] wbn_core[*] wbn_line[*]
                             scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                             scan_in[4] scan_in[5] scan_in[6]}]
set link_outputs [get_ports {fwd_out[*] credit_out[*] core_valid core_header[*] core_data[*]
                             fill_ready wbn_ready
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                             scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$link_outside -max 4000 $link_inputs
set_input_delay  {*}$link_outside -min 0    $link_inputs
set_output_delay {*}$link_outside -max 4000 $link_outputs
set_output_delay {*}$link_outside -min 0    $link_outputs

# The ports that the top passes straight from its own keep the top's hold
# share out of the partition's, as in the functional mode.
set pass_inputs  [get_ports {core_ready fill_valid fill_id[*] fill_core[*] fill_line[*] fill_kind
                             wbn_valid wbn_id[*] wbn_core[*] wbn_line[*]}]
set pass_outputs [get_ports {core_valid core_header[*] core_data[*] fill_ready wbn_ready}]
set_input_delay  {*}$link_outside -min -40 $pass_inputs
set_output_delay {*}$link_outside -min -40 $pass_outputs

# ------------------------------------------------------------------------------
# ring_clk interfaces
# ------------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_fwd_in_* ring_ret_in_*
                             scan_in[7]}]
set ring_outputs [get_ports {ring_fwd_out_* ring_ret_out_*
                             scan_out[7]}]
set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# scan_en reaches chain 7's flip-flops too.
set_input_delay  {*}$ring_outside -max 4000 -add_delay [get_ports scan_en]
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
