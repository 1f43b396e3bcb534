# Clock tree stage of the six-bank derivative's top: flow/top_cts.tcl
# without the buffers ahead of the slice clock pins.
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

# SLICE CLOCK PINS
# Release 1.0 puts one SLVT buffer ahead of each slice clock pin, sized for
# the eight-bank slice. With the six-bank slice it left the slices' port
# registers 30 to 36 ps after the stations' at FF, a spread of 46.4 ps, and
# without it the spread is 29.9 ps at FF and 22.0 at SS (runs b6_flat_a and
# b6_flat_t1), so the derivative has none.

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
