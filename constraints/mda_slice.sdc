# Matheson-MDA slice constraints

# Pick the mode
# Sign-off names func or shift. The layout flow names none and gets the
# functional clock with scan_en and test_mode left free, so that repair also
# sees the shift and test paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 1000.0
}

# Views of the hardened slice are written without port drivers, because the
# timing model would otherwise count the driver into every arc.
set port_drivers 1
if {[info exists ::env(MDA_VIEW_SDC)] && $::env(MDA_VIEW_SDC)} {
  set port_drivers 0
}

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Memories
# The tracker and edge-store macros ship a typical view only, so their own
# delays get 10% either way in place of the 5% above.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Test controls
if {$mode eq "func"} {
  # Hold scan shift off and leave the clock gates to their enables.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # Hold the chains in shift and the clock gates open.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Port loads and drivers
set_load 5 [all_outputs]
if {$port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Slice ports
# Every copy of the slice takes the same split of the cycle, half of it
# outside the slice, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.5 * $period}]

set slice_inputs [get_ports {rst_n in_valid in_data[*] in_tag[*] in_offset[*] in_length[*] in_kind in_direction in_format[*] in_last}]
set_input_delay {*}$outside -max $budget $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs

set slice_outputs [get_ports {in_hold out_valid out_data[*] out_dword_valid[*] out_word_kind[*] out_data_offset[*] out_meta_offset[*] out_tag[*] out_direction out_last out_error}]
set_output_delay {*}$outside -max $budget $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

# Scan ports
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

if {$mode eq "flow"} {
  set_input_delay {*}$outside -max $budget [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
}
