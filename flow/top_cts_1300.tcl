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
# The builder balances a slice pin against the shortest path of the slice's
# own tree, which leaves the slices' port registers ahead of the stations. One
# buffer ahead of each slice clock pin brings them back. It is sized against
# flat timing, not the views: an LVT buffer left the port registers up to
# 9 ps after the latest station register at FF, and the SLVT one keeps the
# spread under 30 ps at both corners.
set slice_clock_delay BUFx2_ASAP7_75t_SL
set slice_clock_stages 1
foreach side {l r} {
  for {set pair 0} {$pair < 4} {incr pair} {
    set slice u_slice_$side$pair
    for {set stage 0} {$stage < $slice_clock_stages} {incr stage} {
      insert_buffer -buffer_cell $slice_clock_delay -load_pins [get_pins $slice/clk] \
        -buffer_name ${slice}_clock_delay -net_name ${slice}_clock_delay
    }
  }
}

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

# DETAILED PLACEMENT
detailed_placement
check_placement

# REPORT
estimate_parasitics -placement
report_top_stage 5_cts "estimated parasitics, propagated clock"
report_top_clocks 5_cts
write_db $build/5_cts.odb
