set build $::env(SLICE_BUILD)
set flow_dir [file dirname [file normalize [info script]]]

# DATABASE
# Repair sees the slow corner for setup and the fast one for hold.
define_corners slow fast
foreach lib $::env(SLICE_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(SLICE_LIBS_FF) {
  read_liberty -corner fast $lib
}
read_db $build/4_place.odb
read_sdc $::env(SLICE_SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL*}

# WIRE ESTIMATE
# Clock nets are priced on M5, where the tree's trunks run, not at the
# platform's default of 51 ohm/um.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# CLOCK TREE
# The SRAM clock pins sit behind the wrapper's clock gates, whose clock
# inputs are leaves of the register tree like any flop.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -max_skew 20

# CONSTRAINTS WITH THE TREE
# Port delays follow the mean clock arrival at the registers once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

proc report_clocks {name} {
  global build
  report_clock_skew > $build/reports/${name}_skew.txt
  report_clock_latency -include_internal_latency >> $build/reports/${name}_skew.txt
}
report_clocks 5_cts_tree

# TIMING REPAIR
# Hold is repaired with margin at the fast corner, since the top's own hold
# repair sees the slice only through its views.
set setup_margin 5
set hold_margin 15
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement
check_placement

# REPORT
source $flow_dir/slice_report.tcl
estimate_parasitics -placement
report_stage 5_cts
report_clocks 5_cts
write_db $build/5_cts.odb
