# Matheson-MDA top constraints

# Pick the mode
# Sign-off names func or shift. The layout flow names none and gets the
# functional clocks with scan_en and test_mode left free, so that repair also
# sees the shift and test paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode eq "shift"} {
  set period 10000.0
  set axi_period 10000.0
} else {
  set period 1000.0
  set axi_period 2000.0
}

# Core clock
create_clock -name clk -period $period [get_ports clk]

# AXI4-Lite clock
# axi_clk is clk divided by two outside the block, with its rising edges on
# every other rising edge of clk. It is declared at its own port with that
# phase, so the two clocks are related and every path between them is timed
# as synchronous.
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk axi_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$mode eq "func"} {
  # Hold scan shift off, the clock gates to their enables and the reset synchronizers in use.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # Hold the chains in shift, the clock gates open and the reset synchronizers bypassed.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Port loads and drivers
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Port hold margin for the layout flow
# The sign-off modes take the budgets' earliest times (-min 0). Timed flat,
# the budgets count from a mean clock arrival that also includes the slices'
# registers, which can lie a few ps later than the spine's alone, so the
# layout flow repairs port hold against budgets 15 ps earlier.
set hold_pad 0
if {$mode eq "flow"} {
  set hold_pad -15
}

# Host streams
set host_inputs [get_ports {host_in_valid host_in_data[*] host_in_tag[*] host_in_offset[*] host_in_length[*] host_in_kind host_in_nsid[*] host_in_last host_out_ready}]
set_input_delay {*}$core_outside -max 650 $host_inputs
set_input_delay {*}$core_outside -min $hold_pad $host_inputs

set host_outputs [get_ports {host_in_ready host_out_valid host_out_data[*] host_out_tag[*] host_out_offset[*] host_out_length[*] host_out_kind host_out_last host_out_error}]
set_output_delay {*}$core_outside -max 650 $host_outputs
set_output_delay {*}$core_outside -min $hold_pad $host_outputs

# Buffer streams
set buffer_inputs [get_ports {buf_in_valid buf_in_data[*] buf_in_tag[*] buf_in_offset[*] buf_in_length[*] buf_in_kind buf_in_nsid[*] buf_in_last buf_out_ready}]
set_input_delay {*}$core_outside -max 450 $buffer_inputs
set_input_delay {*}$core_outside -min $hold_pad $buffer_inputs

set buffer_outputs [get_ports {buf_in_ready buf_out_valid buf_out_data[*] buf_out_tag[*] buf_out_offset[*] buf_out_length[*] buf_out_kind buf_out_last buf_out_error}]
set_output_delay {*}$core_outside -max 450 $buffer_outputs
set_output_delay {*}$core_outside -min $hold_pad $buffer_outputs

# AXI4-Lite slave
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}$axi_outside -max 800 $axi_inputs
set_input_delay {*}$axi_outside -min $hold_pad $axi_inputs

set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$axi_outside -max 800 $axi_outputs
set_output_delay {*}$axi_outside -min $hold_pad $axi_outputs

# Resets
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$axi_outside 0 [get_ports axi_rst_n]

# rst_n is asynchronous and is sampled only by its two-stage synchronizer (or
# taken straight in test mode), so its pin-to-register delay is bounded to one
# core cycle in place of a setup check.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer absorbs the sampling edge of rst_n, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n is asynchronous and is sampled only by its synchronizer in the
# axi_clk domain, so its pin-to-register delay is bounded to one AXI cycle.
set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_rst_n]
# The synchronizer absorbs the sampling edge of axi_rst_n, so it has no hold check.
set_false_path -hold -from [get_ports axi_rst_n]

# Scan ports
# Chains 0 to 22 shift on clk and chain 23 on axi_clk. The tester's share is a
# fifth of the core period, and the rest is the route to and from the slices.
set test_budget [expr {0.2 * $period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22]}]
set_input_delay {*}$core_outside -max $test_budget $core_scan_in
set_input_delay {*}$core_outside -min $hold_pad $core_scan_in
set_output_delay {*}$core_outside -max $test_budget $core_scan_out
set_output_delay {*}$core_outside -min $hold_pad $core_scan_out

set_input_delay {*}$axi_outside -max $test_budget [get_ports {scan_in[23]}]
set_input_delay {*}$axi_outside -min $hold_pad [get_ports {scan_in[23]}]
set_output_delay {*}$axi_outside -max $test_budget [get_ports {scan_out[23]}]
set_output_delay {*}$axi_outside -min $hold_pad [get_ports {scan_out[23]}]

if {$mode eq "flow"} {
  set_input_delay {*}$core_outside -max $test_budget [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -min $hold_pad [get_ports {scan_en test_mode}]
}
