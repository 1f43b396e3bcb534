# Finish stage of the 1.3 GHz grade's top: flow/top_finish.tcl with the grade's
# margins (flow/top_margins_1300.tcl).
set build $::env(TOP_BUILD)
set flow_dir [file dirname [file normalize [info script]]]

# DATABASE
define_corners slow fast
foreach lib $::env(TOP_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_LIBS_FF) {
  read_liberty -corner fast $lib
}
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $flow_dir/top_margins_1300.tcl
source $flow_dir/top_report.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# FILL
# Plain fillers of all three thresholds, since the implant rows of each must
# close: decap cells carry M1 shapes that can break spacing to the routed
# wires.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# FINAL DATABASE
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# TIMING
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
report_top_stage 6_final "extracted parasitics, propagated clock"
report_top_clocks 6_final

# GDS
# The slice cell comes from the slice's own GDS once it exists, and stays
# empty until then. The SRAMs inside the slice have no layout in the kit.
set empty_cells {fakeregfile.*}
if {[lsearch -glob $::env(TOP_GDS_CELLS) *map_slice*] < 0} {
  set empty_cells "map_slice|$empty_cells"
  puts "GDS: no slice layout yet, map_slice stays empty"
}
write_gds -tech $::env(TOP_GDS_TECH) -cells $::env(TOP_GDS_CELLS) -allow_empty $empty_cells $build/6_final.gds
