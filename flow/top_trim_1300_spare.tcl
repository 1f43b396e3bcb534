# Scan input trim stage of the spare base's top (release 1.3): runs after
# the grade's detailed route stage (flow/top_route_1300.tcl) on its routed
# database, and before the grade's finish stage, which reads the result under
# the route stage's name.
#
# WHY THE BASE HAS THIS STAGE
# The clock tree stage gives every west scan input chain its hold buffers at
# the port against 40 ps of margin on the slices' clock pins, judged on the
# slice views. Flat timing of the routed base, chain by chain (run
# spare_top_chains), found chain 13, into scan_in[1] of the west slice of
# pair 3, with one hold buffer more than the three other chains into that
# slice: its late figure at SS was 569.8 ps of the slices' scan input budget
# of 570, and its early figure at FF 81.7 ps against a budget of 40, where
# the other fifteen west chains took 56.1 to 70.4. A metal-only change of the
# slice moved the figure to 571.4 ps (run metal_dry_top), so the base kept no
# room for the changes it is made for. Taking that one buffer out gives about
# 37 ps back at SS for about 15 ps at FF (run spare_top_e). Flat timing on
# the trimmed base judges the result; this stage only reports the top's own
# slack.
#
# WHAT THE STAGE DOES
# Each trim names a scan input chain, the number of hold buffers that the
# chain must hold, and how many of them go, taken from the chain's end
# nearest its first repeater. A chain that holds another number stops the
# stage, so that a changed base never loses a buffer unseen. The removed
# buffer's loads move to its input net, both nets are routed again and
# nothing else is touched; the finish stage fills the gap.
set trims {
  {13 2 1}
}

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
read_db $::env(TOP_TRIM_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $flow_dir/top_settings.tcl
source $flow_dir/top_scan_inputs_1300.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

proc fail {text} {
  error "scan input trim: $text"
}

# ROUTING LAYERS
# Those of the grade's route stage.
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] min_routing_layer max_routing_layer
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

# CELLS BEFORE
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set base_cells [cell_places]

# TRIM
set block [ord::get_db_block]
set removed {}
set removed_names {}
set touched {}
global_route -start_incremental
foreach trim $trims {
  lassign $trim chain expected count
  lassign [scan_input_chain $chain] nets buffers
  set hold_buffers {}
  foreach inst $buffers {
    if {[string match hold* [$inst getName]]} {
      lappend hold_buffers $inst
    }
  }
  if {[llength $hold_buffers] != $expected} {
    fail "chain $chain holds [llength $hold_buffers] hold buffers ([lmap inst $hold_buffers {$inst getName}]), not $expected"
  }
  if {$count < 1 || $count >= $expected} {
    fail "chain $chain: $count of $expected hold buffers cannot go"
  }
  foreach inst [lrange $hold_buffers end-[expr {$count - 1}] end] {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {[llength [$out_net getBTerms]]} {
      fail "[$inst getName] drives a port"
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    lappend removed "chain $chain: [$inst getName] ([[$inst getMaster] getName]) between\
 [$in_net getName] and [$out_net getName], [llength $loads] loads moved"
    lappend removed_names [$inst getName]
    # The clock tree stage held the chain's cells and nets (dont_touch). The
    # buffer and both nets are released for the edit, and the input net,
    # which now drives the loads, and the loads are held again after it.
    set held [$in_net isDoNotTouch]
    $inst setDoNotTouch 0
    $in_net setDoNotTouch 0
    $out_net setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      set load [$iterm getInst]
      set load_held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $in_net
      $load setDoNotTouch $load_held
    }
    foreach net [list $in_net $out_net] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    odb::dbNet_destroy $out_net
    $in_net setDoNotTouch $held
    dict set touched [$in_net getName] $in_net
  }
}
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
set drc_report $build/reports/5_2_route_trim_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_time_limit 1200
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

# CELLS AFTER
# Only the trimmed buffers may be gone; every other cell keeps its master,
# place and orientation.
set final_cells [cell_places]
set cell_changes {}
dict for {name place} $base_cells {
  if {![dict exists $final_cells $name]} {
    if {$name ni $removed_names} {
      lappend cell_changes "$name removed"
    }
  } elseif {[dict get $final_cells $name] ne $place} {
    lappend cell_changes "$name was $place, is [dict get $final_cells $name]"
  }
}
foreach name [dict keys $final_cells] {
  if {![dict exists $base_cells $name]} {
    lappend cell_changes "$name added"
  }
}

# TIMING
# The top's constraints alone, without the flow's margins, on extracted
# wires, with the slices by their views.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
proc slack_ps {paths} {
  if {![llength $paths]} {
    return "-"
  }
  format %.1f [tcl::mathfunc::min {*}[lmap path $paths {sta::time_sta_ui [$path slack]}]]
}

set report [open $build/reports/5_2_route_trim.txt w]
puts $report "scan input trim of [file tail $::env(TOP_TRIM_DB_IN)]"
foreach line $removed {
  puts $report "  removed $line"
}
puts $report "nets routed again [dict size $touched]: [dict keys $touched]"
puts $report "router violations $violations"
puts $report "cell changes besides the trim [llength $cell_changes]"
foreach change [lrange $cell_changes 0 19] {
  puts $report "  $change"
}
foreach corner {slow fast} {
  puts $report [format "%s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
foreach trim $trims {
  set chain [lindex $trim 0]
  set port [get_ports "scan_in\[$chain\]"]
  foreach corner {slow fast} {
    puts $report [format "chain %d at %s: setup %s, hold %s" $chain $corner \
      [slack_ps [find_timing_paths -from $port -path_delay max -corner $corner]] \
      [slack_ps [find_timing_paths -from $port -path_delay min -corner $corner]]]
  }
}
close $report

if {$violations || [llength $cell_changes] || ![llength $removed]} {
  write_db $build/5_2_route_trim_failed.odb
  fail "$violations router violations, [llength $cell_changes] other cell changes, [llength $removed] removed"
}
write_db $::env(TOP_TRIM_DB_OUT)
