# Routing stages of the 1.3 GHz grade's top: flow/top_route.tcl with the grade's
# margins (flow/top_margins_1300.tcl).
set build $::env(TOP_BUILD)
set step $::env(TOP_ROUTE_STEP)
set flow_dir [file dirname [file normalize [info script]]]

# DATABASE
define_corners slow fast
foreach lib $::env(TOP_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_LIBS_FF) {
  read_liberty -corner fast $lib
}
if {$step eq "global"} {
  read_db $build/5_cts.odb
} else {
  read_db $build/5_1_grt.odb
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $flow_dir/top_margins_1300.tcl
source $flow_dir/top_settings.tcl
source $flow_dir/top_report.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_opt_config -area_per_period 20 -close_reachable 1

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# ROUTING LAYERS
# Signals run on M2 to M7. The slices' abstracts obstruct M1 to M5 over their
# whole outline, so only M6 and M7 cross them.
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] min_routing_layer max_routing_layer

# Routing reserve by layer. M2 and M3 carry the pin access of the spine's
# dense station logic; the trunk layers keep little back.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

if {$step eq "global"} {
  # SCAN LAYERS
  # The repeater chains between the slices' scan pins and the north edge, to
  # the scan outputs and, in the grade, from the scan inputs, are held to M6
  # and M7, the layers of least resistance, since their paths in the
  # functional mode have no slack to give to lower layers.
  set scan_output_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_repeater_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
          lappend scan_output_nets [[$iterm getNet] getName]
        }
      }
    }
  }
  set_net_routing -layers M6-M7 [get_nets [lsort -unique $scan_output_nets]]

  # GLOBAL ROUTE
  set congestion_report $::env(TOP_BUILD)/reports/5_1_grt_congestion.rpt
  global_route -congestion_report_file $congestion_report -allow_congestion
  estimate_parasitics -global_routing
  report_top_stage 5_1_grt_before_repair "global route parasitics, propagated clock"

  # TIMING REPAIR ON GLOBAL ROUTES
  # No repair_design here: on global routes it buffers some 2,800 nets into
  # and over the slices for sharper edges, which no limit asks for, and its
  # small buffers cost the slice output paths up to 150 ps.
  global_route -start_incremental
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
  check_placement

  estimate_parasitics -global_routing
  report_top_stage 5_1_grt "global route parasitics, propagated clock"
  report_top_clocks 5_1_grt

  # OVERFLOW
  set overflow 0
  if {[file exists $congestion_report]} {
    set file [open $congestion_report]
    foreach line [split [read $file] \n] {
      if {[string match {violation type:*} [string trim $line]]} {
        incr overflow
      }
    }
    close $file
  }
  set report [open $::env(TOP_BUILD)/reports/5_1_grt_overflow.txt w]
  puts $report "overflow $overflow"
  close $report
  write_db $build/5_1_grt.odb
} else {
  # DETAILED ROUTE
  set drc_report $::env(TOP_BUILD)/reports/5_2_route_drc.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_time_limit 2400

  # TIMING REPAIR ON EXTRACTED WIRES
  repair_routed_timing -rounds 3 -setup_margin 5 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args [list -output_drc $drc_report -droute_time_limit 1200]
  write_db $build/5_2_route.odb

  set violations 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    foreach line [split [read $file] \n] {
      if {[string match {violation type:*} [string trim $line]]} {
        incr violations
      }
    }
    close $file
  }
  set report [open $::env(TOP_BUILD)/reports/5_2_route_drc_count.txt w]
  puts $report "router violations $violations"
  close $report

  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  report_top_stage 5_2_route "extracted parasitics, propagated clock"
  report_top_clocks 5_2_route
}
