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

source $flow_dir/slice_report.tcl

if {$step eq "global"} {
  # GLOBAL PLACEMENT
  # The first pass only gives the flops places for the scan order. The pass
  # after stitching starts from it and adds the timing and routing aims.
  set density 0.55
  global_placement -density $density

  source $flow_dir/scan_stitch.tcl

  global_placement -incremental -timing_driven -routability_driven -density $density

  # DESIGN AND TIMING REPAIR
  estimate_parasitics -placement
  repair_design
  repair_timing -setup

  estimate_parasitics -placement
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

  estimate_parasitics -placement
  report_stage 4_place
  write_db $build/4_place.odb
  write_def $build/4_place.def
  write_verilog $build/4_place.v
}
