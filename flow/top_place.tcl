define_corners slow fast
foreach lib $::env(TOP_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_LIBS_FF) {
  read_liberty -corner fast $lib
}
read_db $::env(TOP_BUILD)/2_2_pdn.odb
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Repairs keep to the cells that synthesis may use, and add no flops.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

set report_dir $::env(TOP_BUILD)/reports
set density 0.55

# FIRST PLACEMENT
global_placement -density $density

# SCAN STITCHING
source [file dirname [info script]]/top_scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $density

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Timing repair can undo buffering, and the slew buffers that repair_design
# then adds on the long trunk wires are small, so timing is repaired again.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/3_place_paths.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_dir/3_place_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_electrical.txt
check_setup -verbose > $report_dir/3_place_check_setup.txt

set block [ord::get_db_block]
set own_area 0.0
set tap_area 0.0
set taps 0
foreach kind {cells flops gates buffers slvt} {
  set tally($kind) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[$box getDX] * [$box getDY]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    incr taps
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set own_area [expr {$own_area + $area}]
  set name [$master getName]
  incr tally(cells)
  foreach {kind pattern} {flops SDF* gates ICG* buffers BUF* slvt *_SL} {
    if {[string match $pattern $name]} {
      incr tally($kind)
    }
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box getDX] * [$box getDY]}]
}
set dbu2 [expr {double([$block getDefUnits]) ** 2}]
set die [$block getDieArea]

# Worst slack and the sum of negative slacks over endpoints, in ps.
proc slack_summary {delay corner} {
  set worst 1e9
  set total 0.0
  foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [sta::time_sta_ui [$end slack]]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  if {$worst > 0} {
    foreach end [find_timing_paths -path_delay $delay -corner $corner] {
      set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
    }
  }
  return [list $worst $total]
}

set summary [open $report_dir/3_place_summary.txt w]
puts $summary [format "die %.3f x %.3f um" [expr {[$die dx] / sqrt($dbu2)}] [expr {[$die dy] / sqrt($dbu2)}]]
puts $summary [format "top cells %d: %d flops, %d clock gates, %d buffers; SLVT %.1f%% of cells" \
  $tally(cells) $tally(flops) $tally(gates) $tally(buffers) [expr {100.0 * $tally(slvt) / $tally(cells)}]]
puts $summary [format "taps and endcaps %d, %.1f um2" $taps [expr {$tap_area / $dbu2}]]
puts $summary [format "top cell area %.1f um2 in %.1f um2 of rows: utilization %.1f%% without taps, %.1f%% with" \
  [expr {$own_area / $dbu2}] [expr {$row_area / $dbu2}] [expr {100.0 * $own_area / $row_area}] \
  [expr {100.0 * ($own_area + $tap_area) / $row_area}]]
lassign [slack_summary max slow] wns tns
puts $summary [format "setup at SS, estimated parasitics, ideal clock: WNS %.1f ps, TNS %.1f ps" $wns $tns]
lassign [slack_summary min fast] wns tns
puts $summary [format "hold at FF, estimated parasitics, ideal clock, before hold repair: WNS %.1f ps, TNS %.1f ps" $wns $tns]
close $summary

# SPINE SEGMENTS
# Clocked cells under a unit's name; paths between units then follow one trunk.
proc registers {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string equal -length [string length $prefix] $prefix $name] && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no registers under $prefix"
  }
  return $found
}

proc mean_place {insts} {
  set dbu [[ord::get_db_block] getDefUnits]
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $insts]
  return [format "(%.1f, %.1f)" [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# Scan inputs are left out, so a chain that happens to link two units is not
# taken for their trunk.
proc worst_between {from to delay corner} {
  set from [lmap inst $from {sta::db_inst_to_sta $inst}]
  set ends {}
  foreach inst $to {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE}} {
        lappend ends [sta::db_to_sta_pin $iterm]
      }
    }
  }
  set to $ends
  set worst ""
  foreach end [find_timing_paths -from $from -to $to -path_delay $delay -corner $corner] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "no path" : [format "%.1f" $worst]}]
}

set launch [registers u_issue.]
set arrival [concat [registers "g_port\[0\].u_merge."] [registers "g_port\[1\].u_merge."]]
set tree [registers u_sum_tree.]
set segments [open $report_dir/3_place_segments.txt w]
puts $segments "issue unit [mean_place $launch], response merges [mean_place $arrival], sum tree [mean_place $tree]"
puts $segments "trunk  station  station place    setup SS (ps)  hold FF (ps)"
for {set pair 0} {$pair < 4} {incr pair} {
  set station [registers "g_pair\[$pair\].u_station."]
  foreach {trunk from to} [list down $launch $station up $station $arrival sum $station $tree] {
    puts $segments [format "%-6s %-8d %-16s %-14s %s" $trunk $pair [mean_place $station] \
      [worst_between $from $to max slow] [worst_between $from $to min fast]]
  }
}
close $segments

write_db $::env(TOP_BUILD)/3_place.odb
write_def $::env(TOP_BUILD)/3_place.def
write_verilog $::env(TOP_BUILD)/3_place.v
