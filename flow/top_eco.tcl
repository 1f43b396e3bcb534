set build $::env(TOP_BUILD)
set flow_dir [file dirname [file normalize [info script]]]

# DATABASE
# The routed top of release 1.0 before fill, with its constraints and the
# route stage's layers and reserves.
define_corners slow fast
foreach lib $::env(TOP_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_LIBS_FF) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $flow_dir/top_margins.tcl
source $flow_dir/top_settings.tcl
source $flow_dir/top_report.tcl

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] min_routing_layer max_routing_layer
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

# EDIT
# eco_reconnect, eco_cells, eco_removed and eco_touched, derived from the
# resynthesized netlist.
source $::env(ECO_EDIT)
set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $pin on [$inst getName]"
  }
  return $iterm
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

global_route -start_incremental

# New nets, one for each new gate's output
foreach cell $eco_cells {
  lassign $cell name master place pins
  foreach {pin net} $pins {
    if {[string match eco11_net_* $net] && [$block findNet $net] eq "NULL"} {
      odb::dbNet_create $block $net
    }
  }
}

# New gates, placed at the centre of what they join until legalized
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master place pins
  set master_cell [$db findMaster $master]
  if {$master_cell eq "NULL"} {
    error "ECO: no cell $master"
  }
  set inst [odb::dbInst_create $block $master_cell $name]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    [find_iterm $inst $pin] connect [find_net $net]
  }
  lappend new_insts $inst
}

# Register inputs moved to the new logic
foreach move $eco_reconnect {
  lassign $move name pin old_net new_net
  set iterm [find_iterm [find_inst $name] $pin]
  if {[[$iterm getNet] getName] ne $old_net} {
    error "ECO: $name/$pin is on [[$iterm getNet] getName], not on $old_net"
  }
  $iterm disconnect
  $iterm connect [find_net $new_net]
}

# Old gates that drive nothing now, and the nets left with no pin
set dead_nets {}
foreach removed $eco_removed {
  lassign $removed name master
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "ECO: $name is a [[$inst getMaster] getName], not a $master"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend dead_nets $net
    }
  }
  odb::dbInst_destroy $inst
}
set destroyed_nets 0
foreach net [lsort -unique $dead_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr destroyed_nets
  }
}

# PLACEMENT OF THE NEW GATES
# Every other cell is locked, so the legalizer moves the new gates alone.
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# ROUTING OF THE TOUCHED NETS
set rerouted 0
foreach name $eco_touched {
  set net [find_net $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set congestion_report $build/reports/eco_grt_congestion.rpt
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion

set drc_report $build/reports/eco_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_time_limit 2400
write_db $build/5_2_route.odb

# REPORTS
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
set report [open $build/reports/eco_summary.txt w]
puts $report "new gates [llength $eco_cells]"
puts $report "register inputs moved [llength $eco_reconnect]"
puts $report "gates removed [llength $eco_removed]"
puts $report "nets removed $destroyed_nets"
puts $report "nets routed again $rerouted"
puts $report "router violations $violations"
close $report

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_top_stage eco_route "extracted parasitics, propagated clock"
