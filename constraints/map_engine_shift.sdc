# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode holds scan_en high, so every clock gate is open and every scan
# flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# SCAN PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# REQUEST AND RESPONSE PORTS
set request_inputs [get_ports {req0_valid req0_data[*] req1_valid req1_data[*]}]
set_input_delay {*}$outside -max 4000 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs

set function_outputs [get_ports {req0_ready req1_ready rsp0_valid rsp0_data[*] rsp1_valid rsp1_data[*]}]
set_output_delay {*}$outside -max 4000 $function_outputs
set_output_delay {*}$outside -min 0 $function_outputs

# RESET
# rst_n is asynchronous to clk and enters the three-register synchronizer. Its
# input delay only gives the port an arrival for the bound below.
set_input_delay {*}$outside -max 0 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# rst_n has no phase relation to clk, so a bound of one period on the wire
# into the synchronizer takes the place of the clocked check.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves any arrival, so the port gets no hold check.
set_false_path -hold -from [get_ports rst_n]
