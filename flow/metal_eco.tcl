set level $::env(METAL_LEVEL)
set build $::env(METAL_BUILD)
set flow_dir [file dirname [file normalize [info script]]]
file mkdir $build/reports

# DATABASE
# The level's routed and filled base, read with its own constraints. It is
# only read: everything that follows is written to the ECO's own folder.
define_corners slow fast
foreach lib $::env(METAL_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(METAL_LIBS_FF) {
  read_liberty -corner fast $lib
}
read_db $::env(METAL_BASE)
set ::clock_tree_built 1
read_sdc $::env(METAL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# ROUTING LAYERS
# The layers and reserves of the level's own route stage. The slice keeps to
# its locked M2 to M5; the top keeps off M8 and M9, which carry the supply
# mesh alone.
if {$level eq "slice"} {
  set min_routing_layer M2
  set max_routing_layer M5
  set_routing_layers -signal M2-M5 -clock M2-M5
  set_global_routing_layer_adjustment M2 0.2
  set_global_routing_layer_adjustment M3 0.2
  set_global_routing_layer_adjustment M4 0.05
  set_global_routing_layer_adjustment M5 0.05
} elseif {$level eq "top"} {
  source $flow_dir/top_settings.tcl
  lassign [split $signal_layers -] min_routing_layer max_routing_layer
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment M2 0.25
  set_global_routing_layer_adjustment M3 0.2
  set_global_routing_layer_adjustment M4 0.1
  set_global_routing_layer_adjustment M5 0.1
  set_global_routing_layer_adjustment M6 0.05
  set_global_routing_layer_adjustment M7 0.05
} else {
  error "metal ECO: METAL_LEVEL is $level"
}

# CELLS OF THE BASE
# Master, place and orientation of every instance, compared again after
# routing: a metal-only change leaves all of them as they are.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set base_cells [cell_places]

# EDIT COMMANDS
# The edit runs in a safe interpreter of its own that knows only these four
# commands beside plain Tcl, so an edit can rewire spares and loads but never
# make, remove, move or resize a cell.
set used_spares {}
set new_nets {}
set touched {}
set moved_loads {}
set connected_pins 0
set timed_pins {}

proc fail {text} {
  error "metal ECO: $text"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    fail "net $name is a supply or clock net"
  }
  return $net
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
    fail "[$inst getName] ([[$inst getMaster] getName]) has no signal pin $pin"
  }
  return $iterm
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

# Spares are named spare_<region><index>_<kind>, and the ties of a cluster
# drive spare_<region><index>_lo and _hi.
proc spare_cluster {name} {
  if {![regexp {^(spare_[a-z]+[0-9]+)_([a-z0-9_]+)$} $name -> cluster kind]} {
    fail "$name is no spare cell"
  }
  if {$kind in {tielo tiehi}} {
    fail "$name is a tie cell of $cluster, not a spare"
  }
  return $cluster
}

proc edit_new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  dict set ::new_nets $name $net
  touch $net
}

# Breaks the spare's ties. An input on another net than its cluster's ties,
# or an output that is connected, marks a spare that an earlier change used;
# the flop's clock, scan enable and scan input and its output on the chain
# are its own from the start.
proc edit_use {name} {
  set cluster [spare_cluster $name]
  set inst [find_inst $name]
  if {[dict exists $::used_spares $name]} {
    fail "$name is used twice in the edit"
  }
  set flop [expr {[$inst findITerm CLK] ne "NULL"}]
  set ties [list ${cluster}_lo ${cluster}_hi]
  set broken {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$flop && $pin ne "D"} {
        continue
      }
      if {$net eq "NULL" || [$net getName] ni $ties} {
        fail "$name is used already: $pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on a tie of $cluster"
      }
      lappend broken $iterm
    } elseif {!$flop && $net ne "NULL"} {
      fail "$name is used already: $pin drives [$net getName]"
    }
  }
  $inst setDoNotTouch 0
  foreach iterm $broken {
    set net [$iterm getNet]
    $net setDoNotTouch 0
    $iterm disconnect
    touch $net
  }
  dict set ::used_spares $name $inst
}

# Joins a pin of a spare that the edit uses to a net. An input must be free,
# that is, its tie broken; an output may only drive a net that has no driver.
proc edit_connect {name pin net_name} {
  if {![dict exists $::used_spares $name]} {
    spare_cluster $name
    fail "$name is connected before the edit uses it"
  }
  set inst [dict get $::used_spares $name]
  set iterm [find_iterm $inst $pin]
  set net [find_net $net_name]
  if {[$iterm getNet] ne "NULL"} {
    fail "$name/$pin is on [[$iterm getNet] getName] already"
  }
  if {[$iterm isOutputSignal] && [llength [drivers $net]]} {
    fail "$name/$pin would be a second driver of $net_name, which [join [drivers $net]] drives"
  }
  $iterm connect $net
  touch $net
  incr ::connected_pins
  if {[$iterm isInputSignal]} {
    lappend ::timed_pins [list $name/$pin $iterm]
  }
}

# Moves a load's input pin from the net that the edit names, which guards
# against an edit written for another base, to a net that is driven.
proc edit_move_load {name pin old_name net_name} {
  set inst [find_inst $name]
  set iterm [find_iterm $inst $pin]
  if {![$iterm isInputSignal]} {
    fail "$name/$pin is no input"
  }
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne $old_name} {
    fail "$name/$pin is on [expr {$old eq "NULL" ? "no net" : [$old getName]}], not on $old_name"
  }
  set net [find_net $net_name]
  if {$old eq $net} {
    fail "$name/$pin is on $net_name already"
  }
  if {[$inst isDoNotTouch] || [$old isDoNotTouch]} {
    fail "$name or the net of its pin $pin is dont_touch"
  }
  $iterm disconnect
  $iterm connect $net
  touch $old
  touch $net
  lappend ::moved_loads [list $name $pin $old_name $net_name]
  lappend ::timed_pins [list $name/$pin $iterm]
}

proc edit_unknown {command args} {
  fail "$command is no edit command (new_net, use, connect, move_load)"
}

# EDIT
global_route -start_incremental

set editor [interp create -safe]
foreach command {new_net use connect move_load unknown} {
  $editor alias $command edit_$command
}
set file [open $::env(METAL_EDIT)]
set edit_text [read $file]
close $file
$editor eval $edit_text
interp delete $editor
if {![dict size $used_spares] && ![llength $moved_loads]} {
  fail "the edit $::env(METAL_EDIT) changes nothing"
}

# CONNECTIONS AFTER THE EDIT
# Every pin of a used spare is connected and every output has a load, and
# the used gates are dont_touch again as the spare base keeps them. Every
# touched net has one driver, and a load unless it is a tie net that lost
# them all: a functional driver left without loads would have to be removed,
# which is a change of cells.
dict for {name inst} $used_spares {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "$name/$pin is left open"
    }
    if {[$iterm isOutputSignal] && ![llength [loads $net]]} {
      fail "$name/$pin drives [$net getName], which has no load"
    }
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
dict for {name net} $touched {
  set count [llength [drivers $net]]
  if {$count != 1} {
    fail "net $name has $count drivers"
  }
  if {[regexp {^spare_[a-z]+[0-9]+_(lo|hi)$} $name]} {
    $net setDoNotTouch 1
  } elseif {![llength [loads $net]]} {
    fail "net $name is left without a load, so its driver would have to go"
  }
}

# ROUTING OF THE TOUCHED NETS
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

set drc_report $build/reports/metal_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_time_limit 2400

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

# CELLS AFTER ROUTING
set final_cells [cell_places]
set cell_changes {}
dict for {name place} $base_cells {
  if {![dict exists $final_cells $name]} {
    lappend cell_changes "$name removed"
  } elseif {[dict get $final_cells $name] ne $place} {
    lappend cell_changes "$name was $place, is [dict get $final_cells $name]"
  }
}
foreach name [dict keys $final_cells] {
  if {![dict exists $base_cells $name]} {
    lappend cell_changes "$name added"
  }
}

# SUMMARY
set report [open $build/reports/metal_eco.txt w]
puts $report "base $::env(METAL_BASE)"
puts $report "edit $::env(METAL_EDIT)"
puts $report "spares used [dict size $used_spares]: [dict keys $used_spares]"
puts $report "spare pins connected $connected_pins"
puts $report "loads moved [llength $moved_loads]"
foreach move $moved_loads {
  lassign $move name pin old new
  puts $report "  $name/$pin from $old to $new"
}
puts $report "new nets [dict size $new_nets]"
puts $report "touched nets [dict size $touched]: [dict keys $touched]"
puts $report "routing layers $min_routing_layer to $max_routing_layer"
puts $report "router violations $violations"
puts $report "cell changes [llength $cell_changes]"
foreach change [lrange $cell_changes 0 19] {
  puts $report "  $change"
}
close $report

if {$violations || [llength $cell_changes]} {
  write_db $build/metal_eco_failed.odb
  fail "$violations router violations and [llength $cell_changes] cell changes, see $build/reports/metal_eco.txt"
}

# FINAL DATABASE
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# TIMING
# Worst slack of the level and through each moved load and each spare input
# that the edit joined, at both corners on the extracted wires, with the
# level's own constraints as sign-off reads them.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef

proc slack_ps {paths} {
  if {![llength $paths]} {
    return "-"
  }
  format %.1f [tcl::mathfunc::min {*}[lmap path $paths {sta::time_sta_ui [$path slack]}]]
}
set report [open $build/reports/metal_eco_timing.txt w]
puts $report "corner  setup    hold     (ps)"
foreach corner {slow fast} {
  puts $report [format "%-7s %-8.1f %.1f" $corner [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
file delete $build/reports/metal_eco_paths.txt
foreach item $timed_pins {
  lassign $item name iterm
  set pin [sta::db_to_sta_pin $iterm]
  foreach corner {slow fast} {
    puts $report [format "%s at %s: setup %s, hold %s" $name $corner \
      [slack_ps [find_timing_paths -through $pin -path_delay max -corner $corner]] \
      [slack_ps [find_timing_paths -through $pin -path_delay min -corner $corner]]]
  }
  report_checks -through $pin -path_delay max -corner slow -format full_clock_expanded -digits 1 \
    >> $build/reports/metal_eco_paths.txt
  report_checks -through $pin -path_delay min -corner fast -format full_clock_expanded -digits 1 \
    >> $build/reports/metal_eco_paths.txt
}
close $report

# GDS
write_gds -tech $::env(METAL_GDS_TECH) -cells $::env(METAL_GDS_CELLS) -allow_empty $::env(METAL_GDS_EMPTY) \
  $build/6_final.gds
