# PORT BUDGETS
# The delays outside the slice of functional mode, in ps, but for the scan
# ports, which meet the engine's own scan ports and their budgets of shift
# mode.
set op_input_max 300
set op_input_min 10
set reset_input_max 250
set reset_input_min 10
set result_output_max 270
set result_output_min -20
set psum_output_max 510
set psum_output_min -25
set scan_input_max 4500
set scan_input_min 40
set scan_output_max 4300
set scan_output_min 0
set scan_enable_input_max 6000
set scan_enable_input_min 40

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

# The SRAM has a typical view only, so its own delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# MODE
# Shift mode holds scan_en high, so every clock gate is open and every scan
# flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# OPERATION LANES IN
set op_inputs [get_ports {op0_* op1_*}]
set_input_delay {*}$outside -max $op_input_max $op_inputs
set_input_delay {*}$outside -min $op_input_min $op_inputs

# RESULT LANES OUT
set result_outputs [get_ports {res0_* res1_*}]
set_output_delay {*}$outside -max $result_output_max $result_outputs
set_output_delay {*}$outside -min $result_output_min $result_outputs

# PARTIAL SUM OUT
set psum_outputs [get_ports {psum_*}]
set_output_delay {*}$outside -max $psum_output_max $psum_outputs
set_output_delay {*}$outside -min $psum_output_min $psum_outputs

# RESET AND SCAN
set_input_delay {*}$outside -max $reset_input_max [get_ports rst_n]
set_input_delay {*}$outside -min $reset_input_min [get_ports rst_n]

set_input_delay {*}$outside -max $scan_enable_input_max [get_ports scan_en]
set_input_delay {*}$outside -min $scan_enable_input_min [get_ports scan_en]

set_input_delay {*}$outside -max $scan_input_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $scan_input_min [get_ports {scan_in[*]}]

set_output_delay {*}$outside -max $scan_output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $scan_output_min [get_ports {scan_out[*]}]
