set report_dir $::env(TOP_BUILD)/reports
file mkdir $report_dir

# SLACK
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
  set worst ""
  foreach end [find_timing_paths -from $from -to $ends -path_delay $delay -corner $corner] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "no path" : [format "%.1f" $worst]}]
}

proc report_segments {file} {
  set launch [registers u_issue.]
  set arrival [concat [registers "g_port\[0\].u_merge."] [registers "g_port\[1\].u_merge."]]
  set tree [registers u_sum_tree.]
  set segments [open $file w]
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
}

# STAGE REPORT
proc report_top_stage {stage clock} {
  global report_dir
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_paths.txt
  report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_dir/${stage}_ends.txt
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $report_dir/${stage}_hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
  check_setup -verbose > $report_dir/${stage}_check_setup.txt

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
    if {[$master getType] ne "CORE" || [$master isFiller]} {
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

  set summary [open $report_dir/${stage}_summary.txt w]
  puts $summary [format "die %.3f x %.3f um" [expr {[$die dx] / sqrt($dbu2)}] [expr {[$die dy] / sqrt($dbu2)}]]
  puts $summary [format "top cells %d: %d flops, %d clock gates, %d buffers; SLVT %.1f%% of cells" \
    $tally(cells) $tally(flops) $tally(gates) $tally(buffers) [expr {100.0 * $tally(slvt) / $tally(cells)}]]
  puts $summary [format "taps and endcaps %d, %.1f um2" $taps [expr {$tap_area / $dbu2}]]
  puts $summary [format "top cell area %.1f um2 in %.1f um2 of rows: utilization %.1f%% without taps, %.1f%% with" \
    [expr {$own_area / $dbu2}] [expr {$row_area / $dbu2}] [expr {100.0 * $own_area / $row_area}] \
    [expr {100.0 * ($own_area + $tap_area) / $row_area}]]
  lassign [slack_summary max slow] wns tns
  puts $summary [format "setup at SS, %s: WNS %.1f ps, TNS %.1f ps" $clock $wns $tns]
  lassign [slack_summary min fast] wns tns
  puts $summary [format "hold at FF, %s: WNS %.1f ps, TNS %.1f ps" $clock $wns $tns]
  close $summary

  report_segments $report_dir/${stage}_segments.txt
}

# CLOCK ARRIVAL
# The slice's own tree delay, from its view's clock tree path table at the
# slew that reaches its clock pin.
proc slice_tree_delay {lib_file kind slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set table [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
  if {![regexp $table $text -> template values]} {
    error "$lib_file: no $kind table"
  }
  set axis [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}]
  if {![regexp $axis $text -> index]} {
    error "$lib_file: no template $template"
  }
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$slew <= [lindex $index [expr {$i + 1}]]} {
      break
    }
  }
  set i [expr {min($i, $last - 1)}]
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Latency and skew of the tree, and the clock at each pair: the stations'
# registers against the slices' port registers, which the clock reaches
# through the slice's own tree. A slice's registers are taken at the middle
# of its view's min and max clock tree paths, which lie 25 to 35 ps apart.
# Arrivals are capture latencies of paths into each, one corner at a time.
# The slew at the slice pin is the slow corner's, which moves the fast
# table by a picosecond or two.
proc capture_latencies {pins corner} {
  set latencies {}
  foreach end [find_timing_paths -to $pins -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1] {
    lappend latencies [sta::time_sta_ui [$end target_clk_delay]]
  }
  if {![llength $latencies]} {
    error "no path ends at [llength $pins] pins"
  }
  return $latencies
}

proc report_top_clocks {stage} {
  global report_dir
  set file $report_dir/${stage}_clock.txt
  set out [open $file w]
  close $out
  foreach corner {slow fast} {
    report_clock_latency -include_internal_latency -corner $corner >> $file
    report_clock_skew -hold -include_internal_latency -corner $corner >> $file
  }

  set block [ord::get_db_block]
  set out [open $file a]
  puts $out "\nclock arrival at the stations' registers and the slices' port registers (ps)"
  puts $out "corner pair  station min  station max  slice west  slice east  spread"
  foreach {corner libs} [list slow $::env(TOP_LIBS) fast $::env(TOP_LIBS_FF)] {
    set slice_lib [lsearch -inline -glob $libs *map_slice*]
    set worst_spread 0.0
    for {set pair 0} {$pair < 4} {incr pair} {
      set data_pins {}
      foreach inst [registers "g_pair\[$pair\].u_station."] {
        if {[$inst findITerm D] ne "NULL"} {
          lappend data_pins [sta::db_to_sta_pin [$inst findITerm D]]
        }
      }
      set stations [capture_latencies $data_pins $corner]
      foreach side {l r} {
        set inst [$block findInst u_slice_$side$pair]
        set slew [get_property [get_pins u_slice_$side$pair/clk] slew_max_rise]
        set tree [expr {([slice_tree_delay $slice_lib min_clock_tree_path $slew] + \
          [slice_tree_delay $slice_lib max_clock_tree_path $slew]) / 2}]
        set inputs {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [string match op* [[$iterm getMTerm] getName]]} {
            lappend inputs [sta::db_to_sta_pin $iterm]
          }
        }
        set slice($side) [expr {[tcl::mathfunc::max {*}[capture_latencies $inputs $corner]] + $tree}]
      }
      set all [concat $stations $slice(l) $slice(r)]
      set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
      set worst_spread [expr {max($worst_spread, $spread)}]
      puts $out [format "%-6s %-5d %-12.1f %-12.1f %-11.1f %-11.1f %.1f" $corner $pair \
        [tcl::mathfunc::min {*}$stations] [tcl::mathfunc::max {*}$stations] $slice(l) $slice(r) $spread]
    }
    puts $out [format "%s: worst spread %.1f ps" $corner $worst_spread]
  }
  close $out
}
