# ------------------------------------------------------------------------------
# cdm_common.tcl       Clocks, ports and crossings of both modes
# ------------------------------------------------------------------------------

# Sourced by cdm_func.sdc and cdm_shift.sdc after they set clk_period, ring_period and any case
# analysis of their mode.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.04 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Drivers, loads and limits
# ------------------------------------------------------------------------------

# Every input, clocks included, is driven by a buf_4 and every output loads 10 fF.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The same 1.5 ns limit holds on the SRAM address and mask pins, whose own 0.04 ns
# limit no cell of the kit meets.
set_max_transition 1.5 [current_design]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, which serves at every corner with twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */sky130_sram_*]

# ------------------------------------------------------------------------------
# Port budgets, against the mean clock arrival at the registers
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Pixel stream, west edge
set pix_inputs  [get_ports {pix_tdata[*] pix_tvalid pix_tuser pix_tlast}]
set_input_delay  {*}$core_edge -max 5.3 $pix_inputs
set_input_delay  {*}$core_edge -min 0.0 $pix_inputs
set_output_delay {*}$core_edge -max 5.3 [get_ports pix_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports pix_tready]

# Command stream, north edge
set cmd_inputs  [get_ports {cmd_tdata[*] cmd_tvalid cmd_tlast}]
set_input_delay  {*}$core_edge -max 6.7 $cmd_inputs
set_input_delay  {*}$core_edge -min 0.0 $cmd_inputs
set_output_delay {*}$core_edge -max 6.7 [get_ports cmd_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports cmd_tready]

# Match records, east edge
set match_outputs [get_ports {match_tdata[*] match_tvalid match_tlast}]
set_output_delay {*}$core_edge -max 6.0 $match_outputs
set_output_delay {*}$core_edge -min 0.0 $match_outputs
set_input_delay  {*}$core_edge -max 6.0 [get_ports match_tready]
set_input_delay  {*}$core_edge -min 0.0 [get_ports match_tready]

# Configuration ring, south edge, on ring_clk
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay  {*}$ring_edge -max 16.0 $ring_inputs
set_input_delay  {*}$ring_edge -min 0.0  $ring_inputs
set_output_delay {*}$ring_edge -max 16.0 [get_ports ring_out]
set_output_delay {*}$ring_edge -min 0.0  [get_ports ring_out]

# Scan ports, south edge. The tester takes 40% of each clock's period on either side of the block
# (16 ns at the 25 MHz shift). Chain 7 is on ring_clk, the rest on clk.
set core_scan_budget  [expr {0.4 * $clk_period}]
set ring_scan_budget  [expr {0.4 * $ring_period}]
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max $core_scan_budget $core_scan_inputs
set_input_delay  {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay  {*}$ring_edge -max $ring_scan_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max $ring_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# Resets and test controls
# ------------------------------------------------------------------------------

# Both resets are asynchronous. Each enters its own reset synchronizer and, in test_mode, the
# register resets directly. The test controls are static while the block runs and change only
# between tests, in both clock domains. The delay at these ports only satisfies the timer.
set_input_delay 0.0 -clock clk      [get_ports {rst_n scan_en test_mode}]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]

# The resets and test controls are bounded at one clk period from the pin, whatever the clock
# latency, since they reach both domains. A reset asserts and a control settles without timing,
# so they have no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n scan_en test_mode}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n scan_en test_mode}]

# ------------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------------------

# The clocks are asynchronous. Control crosses through two-flop synchronizers and configuration and
# status through holding registers that are stable for the whole 4-phase handshake, so each path
# needs only a bound of one clk period and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
