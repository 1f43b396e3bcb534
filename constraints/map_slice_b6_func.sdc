# PORT BUDGETS OF THE SIX-BANK DERIVATIVE
# Delays outside the slice in ps, late at SS and early at FF, at 833 ps,
# derived from what the derivative's routed top takes in flat timing, with
# no buffers ahead of the slice clock pins (run b6_flat_t1). Release 1.0's
# figures stand where the top takes close to them.
set op_input_max 300        ;# station clock to QN, hold buffers, wire: 243.5 taken
set op_input_min 10         ;# 14.6 taken at FF
set reset_input_max 250     ;# station reset copy and its tree to both slices: 195.2 taken
set reset_input_min 10
set result_output_max 270   ;# wire, up-lane clock gate enable at the station: 215.7 taken
set result_output_min -20   ;# -9.8 taken at SS
set psum_output_max 510     ;# wire, 64-bit pair add, station setup: 489.3 taken
set psum_output_min -25     ;# -16.4 taken at SS
set scan_input_max 640      ;# engine scan input port or the other slice of the pair: 606.7 taken
set scan_input_min 40
set scan_output_max 600     ;# engine scan output port or the other slice of the pair: 542.7 taken
set scan_output_min 0
set scan_enable_input_max 2500   ;# engine port and its untimed buffer tree
set scan_enable_input_min 40

# CLOCK
create_clock -name clk -period 833 [get_ports clk]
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
# Functional mode holds scan_en low, so every clock gate follows its enable
# and every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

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
