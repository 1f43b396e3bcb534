# Finish stage of the 1.3 GHz grade's slice: flow/slice_finish.tcl with fillers
# of all three thresholds.
set build $::env(SLICE_BUILD)
set flow_dir [file dirname [file normalize [info script]]]

# DATABASE
define_corners slow fast
foreach lib $::env(SLICE_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(SLICE_LIBS_FF) {
  read_liberty -corner fast $lib
}
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
source $flow_dir/slice_report.tcl

# FILL
# Plain fillers only: decap cells carry M1 shapes that can break spacing to
# the routed wires. The grade's slice has SLVT cells, whose implant rows close
# only with SLVT fillers, so all three thresholds are offered.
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
report_stage 6_final

# GDS
write_gds -tech $::env(SLICE_GDS_TECH) -cells $::env(SLICE_GDS_CELLS) -allow_empty $::env(SLICE_GDS_EMPTY) \
  $build/6_final.gds
