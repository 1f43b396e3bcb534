# Clock tree stage of the six-bank derivative's top: flow/top_cts.tcl with
# each slice clock pin's branch balanced against its pair's stations at SS
# and FF in place of release 1.0's fixed buffers.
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

# STATION CLOCK GATES
# The stations' registers sit behind the clock gates that the RTL names
# (ICGx1, RVT), whose delay grows twice over from FF to SS, while the slice's
# own tree passes SLVT gates that its flow sized (40 of its 53). Gates of the
# slice's threshold take about 8 ps of that difference out of the stations'
# branches, and the tree, built after them, evens the gated registers
# against the rest: the stations' own spread in a pair fell from 19 to 25 ps
# to 8 to 19 ps at SS in flat timing (runs b6_flat_b and b6_balance_e).
set station_gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
set station_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $station_gate_master
    incr station_gates
  }
}
puts "station clock gates swapped to ICGx1_ASAP7_75t_SL: $station_gates"

# CLOCK TREE
# Each slice clock pin is a sink whose view carries the slice's own tree
# (min and max_clock_tree_path), and the builder feeds the slices early by
# that much.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -max_skew 20

# SLICE CLOCK BALANCE
# Release 1.0 put one SLVT buffer ahead of each slice clock pin, sized once
# for the eight-bank slice; a fixed buffer cannot hold the derivative's
# spread, which follows the slice's own tree at each corner (runs b6_flat_a,
# b6_flat_t1, b6_flat_b). Each slice pin gets instead the branch that its
# views and both corners call for (flow/top_clock_balance_b6.tcl), before
# timing repair sees the tree.
source $flow_dir/top_clock_balance_b6.tcl
balance_slice_clocks

# CONSTRAINTS WITH THE TREE
# Port delays follow the mean clock arrival at the registers once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $flow_dir/top_margins.tcl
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
