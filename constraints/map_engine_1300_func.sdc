# CLOCK
create_clock -name clk -period 769 [get_ports clk]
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
# Functional mode holds scan_en low, so the clock gates follow their enables
# and every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# REQUEST AND RESPONSE PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set request_inputs [get_ports {req0_valid req0_data[*] req1_valid req1_data[*]}]
set_input_delay {*}$outside -max 330 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs

set ready_outputs [get_ports {req0_ready req1_ready}]
set_output_delay {*}$outside -max 330 $ready_outputs
set_output_delay {*}$outside -min 0 $ready_outputs

set response_outputs [get_ports {rsp0_valid rsp0_data[*] rsp1_valid rsp1_data[*]}]
set_output_delay {*}$outside -max 375 $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

# SCAN PORTS
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 330 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 375 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# RESET
# rst_n is asynchronous to clk and enters the three-register synchronizer. Its
# input delay only gives the port an arrival for the bound below, so it is
# set against the clock itself. A reference pin would add the tree's latency
# to the port, and -ignore_clock_latency does not take that off again.
set_input_delay -clock clk -max 330 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]

# rst_n has no phase relation to clk, so a bound of one period on the wire
# into the synchronizer takes the place of the clocked check.
set_max_delay 769 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves any arrival, so the port gets no hold check.
set_false_path -hold -from [get_ports rst_n]
