# ============================================================================
# kadina_cap_common.sdc  Margins, port budgets and crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold  0.05  [get_clocks clk]
set_clock_uncertainty -setup 1.0   [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05  [get_clocks ring_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------
# The block's timing views are written without the drivers, which would
# otherwise be counted into every input arc at the level above.
if {!([info exists ::timing_views] && $::timing_views)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers, which the
# helper finds once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Sample ports (neighbour)
set sample_inputs  [get_ports {rx*}]
set sample_outputs [get_ports {tx*}]
set_input_delay  {*}$core_edge -max 3.0  $sample_inputs
set_input_delay  {*}$core_edge -min 0.0  $sample_inputs
set_output_delay {*}$core_edge -max 3.0  $sample_outputs
set_output_delay {*}$core_edge -min 0.0  $sample_outputs

# Symbol and decision streams (framer)
set stream_inputs  [get_ports {sym_valid sym_line sym_data dec_ready}]
set stream_outputs [get_ports {sym_ready dec_valid dec_line dec_data}]
set_input_delay  {*}$core_edge -max 3.75 $stream_inputs
set_input_delay  {*}$core_edge -min 0.0  $stream_inputs
set_output_delay {*}$core_edge -max 3.75 $stream_outputs
set_output_delay {*}$core_edge -min 0.0  $stream_outputs

# Register ring
set ring_inputs  [get_ports {ring_in_data ring_in_frame}]
set ring_outputs [get_ports {ring_out_data ring_out_frame}]
set_input_delay  {*}$ring_edge -max 18.0 $ring_inputs
set_input_delay  {*}$ring_edge -min 0.0  $ring_inputs
set_output_delay {*}$ring_edge -max 18.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0  $ring_outputs

# Scan chains: seven in clk, the eighth in ring_clk
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max 3.75 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0.0  $core_scan_inputs
set_output_delay {*}$core_edge -max 3.75 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0  $core_scan_outputs
set_input_delay  {*}$ring_edge -max 18.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_edge -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max 18.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0.0  [get_ports {scan_out[7]}]

# Test pins are static in both modes, so only the layout flow, which leaves
# them free, times them. They count from clk alone, because a ring_clk delay
# of 18 ns would meet the 7.518 ns crossing bound on every core flop.
set test_inputs [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core_edge -max 3.75 $test_inputs
set_input_delay  {*}$core_edge -min 0.0  $test_inputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and ring_rst_n are asserted at any time and released through
# two-flop synchronizers, or straight to the flops in scan mode. Bound their
# paths to one core period and drop the removal check, which has no clock to
# count from.
set reset_inputs [get_ports {rst_n ring_rst_n}]
set_max_delay 7.518 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# The ring bridge toggles and both reset-status flags enter the other domain
# through two-flop synchronizers, and the held address and data are read only
# after their toggle has passed one. Bound every path between the clocks to
# one core period, so held data settles before its toggle can be seen, and
# drop the hold check between the unrelated clocks.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
