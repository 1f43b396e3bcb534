set build $::env(SLICE_BUILD)
set step $::env(SLICE_PLACE_STEP)
set flow_dir [file dirname [file normalize [info script]]]

# DATABASE
foreach lib $::env(SLICE_LIBS) {
  read_liberty $lib
}
if {$step eq "global"} {
  read_db $build/2_floorplan.odb
} else {
  read_db $build/3_gpl.odb
}
read_sdc $::env(SLICE_SDC)

# Repair keeps to the cells that synthesis may use, and never makes a flop
# without scan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL*}

# WIRE ESTIMATE
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

proc report_stage {name} {
  global build
  estimate_parasitics -placement
  report_worst_slack -max -digits 1 > $build/reports/${name}_wns.txt
  report_wns -digits 1 >> $build/reports/${name}_wns.txt
  report_tns -digits 1 > $build/reports/${name}_tns.txt
  report_design_area > $build/reports/${name}_area.txt
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end \
    > $build/reports/${name}_endpoints.txt
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $build/reports/${name}_paths.txt
  report_cell_usage -file $build/reports/${name}_cells.txt
}

if {$step eq "global"} {
  # GLOBAL PLACEMENT
  # The first pass only gives the flops places for the scan order. The pass
  # after stitching starts from it and adds the timing and routing aims.
  set density 0.60
  global_placement -density $density

  source $flow_dir/scan_stitch.tcl

  global_placement -incremental -timing_driven -routability_driven -density $density

  # DESIGN REPAIR
  estimate_parasitics -placement
  repair_design

  report_stage 3_gpl
  write_db $build/3_gpl.odb
} else {
  # DETAILED PLACEMENT
  detailed_placement
  optimize_mirroring
  check_placement

  # CHECKS
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
    > $build/reports/4_place_setup.txt
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }

  report_stage 4_place
  write_db $build/4_place.odb
  write_def $build/4_place.def
  write_verilog $build/4_place.v
}
