set build $::env(SLICE_BUILD)
set step $::env(SLICE_ROUTE_STEP)
set flow_dir [file dirname [file normalize [info script]]]

# DATABASE
define_corners slow fast
foreach lib $::env(SLICE_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(SLICE_LIBS_FF) {
  read_liberty -corner fast $lib
}
if {$step eq "global"} {
  read_db $build/5_cts.odb
} else {
  read_db $build/5_1_grt.odb
}
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL*}

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $flow_dir/slice_report.tcl

# ROUTING LAYERS
# Signals and the clock stay on M2 to M5, and pins are reached from M1.
set min_routing_layer M2
set max_routing_layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Routing reserve by layer. M4 and M5 carry no pin access, and the bands
# above and below the SRAM row need their horizontal tracks for the lanes.
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.05

if {$step eq "global"} {
  # GLOBAL ROUTE
  # The router writes its congestion report only where it finds congestion,
  # so the report of an earlier run is removed first; the gate below would
  # otherwise count its markers.
  set congestion_report $build/reports/5_1_grt_congestion.rpt
  file delete $congestion_report
  global_route -congestion_report_file $congestion_report -allow_congestion
  estimate_parasitics -global_routing
  report_stage 5_1_grt_before_repair

  # TIMING REPAIR ON GLOBAL ROUTES
  set setup_margin 5
  set hold_margin 15
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
  check_placement

  estimate_parasitics -global_routing
  report_stage 5_1_grt

  # GATE TO DETAILED ROUTING
  # Detailed routing starts only from a global route without overflow whose
  # setup at SS misses by less than 2% of the period. SLICE_GRT_OVERFLOW lets
  # a run go on past a few gcell edges that are over the reserve, for the
  # router's own count of violations to judge; every such run names it.
  set max_setup_miss 17.0
  set max_overflow 0
  if {[info exists ::env(SLICE_GRT_OVERFLOW)] && $::env(SLICE_GRT_OVERFLOW) ne ""} {
    set max_overflow $::env(SLICE_GRT_OVERFLOW)
  }
  set overflow 0
  if {[file exists $congestion_report]} {
    set file [open $congestion_report]
    foreach line [split [read $file] \n] {
      if {[string match {violation type:*} $line]} {
        incr overflow
      }
    }
    close $file
  }
  set worst_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set report [open $build/reports/5_1_grt_overflow.txt w]
  puts $report "overflow markers $overflow, stop above $max_overflow"
  puts $report "worst setup slack [format %.1f $worst_setup] ps, stop below -$max_setup_miss"
  close $report
  write_db $build/5_1_grt.odb
  if {$overflow > $max_overflow || $worst_setup < -$max_setup_miss} {
    error "global route: $overflow overflow markers, worst setup slack [format %.1f $worst_setup] ps"
  }
} else {
  # DETAILED ROUTE
  detailed_route -output_drc $build/reports/5_2_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  write_db $build/5_2_route.odb

  set violations 0
  if {[file exists $build/reports/5_2_route_drc.rpt]} {
    set file [open $build/reports/5_2_route_drc.rpt]
    foreach line [split [read $file] \n] {
      if {[string match {violation type:*} [string trim $line]]} {
        incr violations
      }
    }
    close $file
  }
  set report [open $build/reports/5_2_route_drc_count.txt w]
  puts $report "router violations $violations"
  close $report

  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  report_stage 5_2_route
}
