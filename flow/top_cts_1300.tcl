# Clock tree stage of the 1.3 GHz grade's top: flow/top_cts.tcl with the grade's
# margins (flow/top_margins_1300.tcl).
set build $::env(TOP_BUILD)
set flow_dir [file dirname [file normalize [info script]]]

# DATABASE
# Repair sees the slow corner for setup and the fast one for hold.
define_corners slow fast
foreach lib $::env(TOP_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_LIBS_FF) {
  read_liberty -corner fast $lib
}
read_db $build/3_place.odb
read_sdc $::env(TOP_SDC)
source $flow_dir/top_settings.tcl
source $flow_dir/top_report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_opt_config -area_per_period 20 -close_reachable 1

# WIRE ESTIMATE
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# CLOCK TREE
# Each slice clock pin is a sink whose view carries the slice's own tree
# (min and max_clock_tree_path), and the builder feeds the slices early by
# that much.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -max_skew 20

# SLICE CLOCK DELAY
# Release 1.0 puts one buffer ahead of each slice clock pin, because the
# builder balances a slice pin against the shortest path of the slice's own
# tree. The grade's slice has the longer tree (325 ps at most against 316),
# and with the buffer its port registers came 20 to 45 ps after the
# stations' in flat timing (run grade_top_d), so the grade has none.

# CONSTRAINTS WITH THE TREE
# Port delays follow the mean clock arrival at the registers once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $flow_dir/top_margins_1300.tcl
estimate_parasitics -placement
report_top_clocks 5_cts_tree

# TIMING REPAIR
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin

# SCAN INPUT HOLD
# The slices' input chains are held, so the pass above leaves them. Their
# port nets get hold buffers here, against 40 ps of margin on the slices'
# clock pins in place of 50, since every hold buffer added at FF takes about
# three times its delay at SS from the late budget. With 50 ps the west
# slices' scan inputs took 587 ps of their 570, and with 30 ps their early
# figure at FF was 31.9 ps against 40 (runs grade_top_j and grade_top_k).
# The later stages' hold repairs keep the 50 ps and find these paths held,
# so their reports show the chains that much short of it.
set scan_hold_margin 40
source $flow_dir/top_scan_inputs_1300.tcl
for {set chain 0} {$chain < 16} {incr chain} {
  unset_dont_touch [get_nets -of_objects [get_ports "scan_in\[$chain\]"]]
}
set_clock_uncertainty -hold [expr {10 + $scan_hold_margin}] [get_pins u_slice_*/clk]
repair_timing -hold -hold_margin $hold_margin
set_clock_uncertainty -hold [expr {10 + $slice_hold_margin}] [get_pins u_slice_*/clk]
hold_scan_inputs

# DETAILED PLACEMENT
detailed_placement
check_placement

# REPORT
estimate_parasitics -placement
report_top_stage 5_cts "estimated parasitics, propagated clock"
report_top_clocks 5_cts
write_db $build/5_cts.odb
