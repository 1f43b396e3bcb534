set products $::env(FLAT_PRODUCTS)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir
set report_base $report_dir/${mode}_$corner
foreach old [glob -nocomplain ${report_base}*.txt ${report_base}*.tsv] {
  file delete $old
}

set pairs 4
set slices {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  lappend slices u_slice_l$pair u_slice_r$pair
}
set max_clock_spread 30.0   ;# ps, stations against the slices' port registers

# INPUTS
set top_netlist $products/map_engine/6_final.v
set top_spef $products/map_engine/6_final.spef
set slice_netlist $products/map_slice/6_final.v
set slice_spefs {}
foreach slice $slices {
  dict set slice_spefs $slice $products/map_slice/6_final.spef
}

# A fault case may change the inputs above.
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  puts "case $::env(FLAT_CASE)"
  source $::env(FLAT_CASE)
}

set failures 0
set summary [open $report_base.txt w]
proc result {name ok text} {
  global failures summary
  set line "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
  puts $line
  puts $summary $line
  if {!$ok} {
    incr failures
  }
}

proc note {text} {
  global summary
  puts $summary $text
}

proc ps {value} {
  format %.1f $value
}

# LIBRARIES
# One corner's cells and the SRAM, whose single view serves every corner.
# The slice is never read as its Liberty view, only as its netlist.
foreach lib $::env(FLAT_LIBS) {
  if {[string match *map_slice* [file tail $lib]]} {
    error "flat_timing: $lib is a slice view; the slice must come from its netlist"
  }
  read_liberty $lib
}

# NETLISTS
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design map_engine]} {
  error "flat_timing: map_engine does not link"
}

# Fillers and taps have no Liberty and become empty boxes. Any other cell
# without one would drop its paths unseen.
set known {}
foreach lib_cell [get_lib_cells */*] {
  dict set known [get_name $lib_cell] 1
}
set missing {}
set leaf_count 0
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaf_count
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    lappend clock_gates $cell
  }
  if {![dict exists $known $master] && ![regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    dict incr missing $master
  }
}
result link:cells [expr {![dict size $missing]}] \
  "$leaf_count leaf cells, without Liberty apart from fillers and taps: [expr {[dict size $missing] ? $missing : "none"}]"
set unresolved {}
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {$cell eq "" || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "map_slice"} {
    lappend unresolved $slice
  }
}
result link:slices [expr {![llength $unresolved]}] \
  "[expr {[llength $slices] - [llength $unresolved]}] of [llength $slices] slices linked from [file tail $slice_netlist]"
if {$failures} {
  close $summary
  exit 1
}

# PARASITICS
read_spef $top_spef
dict for {slice spef} $slice_spefs {
  read_spef -path $slice $spef
}
note "parasitics: top [file normalize $top_spef]"
dict for {slice spef} $slice_spefs {
  note "parasitics: $slice [file normalize $spef]"
}

# A driver whose pin has no net, or whose net reaches nothing, needs no
# parasitics (FAx1 CON pins that synthesis left open).
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat_timing: report_parasitic_annotation gave no counts"
}
set loaded {}
set open_pins 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "flat_timing: unannotated driver '$name' is no pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -of_objects $net]] > 1} {
    lappend loaded $name
  } else {
    incr open_pins
  }
}
set by_slice {}
foreach name $loaded {
  dict incr by_slice [expr {[regexp {^(u_slice_[lr][0-3])/} $name -> slice] ? $slice : "top"}]
}
result parasitics:annotated [expr {![llength $loaded] && $partial == 0}] \
  "[llength $loaded] loaded drivers without parasitics[expr {[llength $loaded] ? " ($by_slice)" : ""}],\
 $partial in part, $open_pins open outputs left out"

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# The SRAM has a typical view only. The top's constraints never reach it,
# so its doubled derate from the slice's constraints is set here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

if {[info exists outside] && [llength $outside] == 4} {
  note "port budgets count from the clock at [get_full_name [lindex $outside 3]]"
}
check_setup -verbose > ${report_base}_check_setup.txt
set file [open ${report_base}_check_setup.txt]
set check_lines [string trim [read $file]]
close $file
result constraints:check_setup [expr {$check_lines eq ""}] "check_setup printed [llength [split $check_lines \n]] lines"

# SLACK
set paths_file ${report_base}_paths.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $paths_file

set setup [worst_slack -max]
set hold [worst_slack -min]
result slack:setup [expr {$setup >= 0}] "worst setup slack [ps $setup] ps, TNS [ps [total_negative_slack -max]] ps"
result slack:hold [expr {$hold >= 0}] "worst hold slack [ps $hold] ps, TNS [ps [total_negative_slack -min]] ps"

# SLICE BOUNDARY
proc worst_path {delay args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

proc boundary_pins {cells direction} {
  set found {}
  foreach pin [get_pins -of_objects $cells -filter "direction == $direction"] {
    if {[get_property $pin name] ni {clk scan_en}} {
      lappend found $pin
    }
  }
  return $found
}

set slice_cells [get_cells $slices]
set boundary_inputs [boundary_pins $slice_cells input]
set boundary_outputs [boundary_pins $slice_cells output]
set crossing {}
foreach {side pins} [list into $boundary_inputs out_of $boundary_outputs] {
  foreach {check delay} {setup max hold min} {
    set worst [worst_path $delay -through $pins]
    set label "[string map {_ " "} $side] slices"
    if {$worst eq ""} {
      result boundary:$side:$check 0 "no $check path $label"
      continue
    }
    lassign $worst slack from to
    dict set crossing $side $check $slack
    result boundary:$side:$check [expr {$slack >= 0}] "$check [ps $slack] ps $label, $from to $to"
    report_checks -path_delay $delay -through $pins -format full_clock_expanded -digits 1 >> ${report_base}_boundary.txt
  }
}

# Flops under a unit's name, and with gates also its clock gates, whose
# enables end paths of the trunks too.
proc registers {prefix {gates 0}} {
  global all_registers clock_gates
  set found {}
  foreach cell [expr {$gates ? [concat $all_registers $clock_gates] : $all_registers}] {
    if {[string first $prefix [get_full_name $cell]] == 0} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "flat_timing: no registers under $prefix"
  }
  return $found
}

set all_registers [all_registers -cells -edge_triggered]

# Worst path between each pair's station and its two slices. The down and
# up lanes are timed here, scan chains and ports above.
note "\nstation and slices of each pair, worst slack (ps)"
note "pair  station to slice setup  hold    slice to station setup  hold"
for {set pair 0} {$pair < $pairs} {incr pair} {
  set station [registers "g_pair\[$pair\].u_station."]
  set pair_cells [get_cells [list u_slice_l$pair u_slice_r$pair]]
  set row {}
  foreach {from through to} [list $station [boundary_pins $pair_cells input] {} \
      {} [boundary_pins $pair_cells output] $station] {
    foreach delay {max min} {
      set options [list -through $through]
      if {[llength $from]} {
        lappend options -from $from
      }
      if {[llength $to]} {
        lappend options -to $to
      }
      set worst [worst_path $delay {*}$options]
      if {$worst eq ""} {
        result boundary:pair$pair 0 "no [expr {$delay eq "max" ? "setup" : "hold"}] path between the station and slices of pair $pair"
        lappend row "-"
      } else {
        lappend row [ps [lindex $worst 0]]
      }
    }
  }
  note [format "%-5d %-23s %-7s %-23s %s" $pair {*}$row]
}

# REGISTER PATHS
# Without the ports, whose budgets count from a register that the flat
# design picks among the slices' registers too, and inside the slices alone.
set slice_registers [registers u_slice_]
foreach {name from to} [list registers $all_registers $all_registers inside_slices $slice_registers $slice_registers] {
  foreach {check delay} {setup max hold min} {
    set worst [worst_path $delay -from $from -to $to]
    if {$worst eq ""} {
      result $name:$check 0 "no $check path"
      continue
    }
    lassign $worst slack start end
    result $name:$check [expr {$slack >= 0}] "$check [ps $slack] ps, $start to $end"
  }
}

# CLOCK AT THE PAIRS
# Arrival at each register's clock pin, judged midway between early and
# late, with both sides shown too. A slice's port registers are those that
# its ports reach or are driven from, over any arc, so that case analysis in
# either mode leaves the set alone. scan_en reaches every scan flop and is
# left out.
proc clock_arrival {pin} {
  global arrival_side
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  switch $arrival_side {
    late {return $late}
    early {return $early}
    default {return [expr {($early + $late) / 2}]}
  }
}

proc register_clock {cell} {
  get_pins -of_objects $cell -filter "is_register_clock"
}

proc port_register_clocks {slice} {
  set cells [get_cells $slice]
  set clock_pins {}
  foreach pin [get_fanout -from [boundary_pins $cells input] -endpoints_only -trace_arcs all] {
    set cell [get_property $pin instance]
    if {[string match $slice/* [get_full_name $cell]] && [regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      dict set clock_pins [get_full_name $cell] [register_clock $cell]
    }
  }
  foreach pin [get_fanin -to [boundary_pins $cells output] -startpoints_only -trace_arcs all] {
    if {[string match $slice/* [get_full_name $pin]] && [get_property $pin is_register_clock]} {
      dict set clock_pins [get_full_name [get_property $pin instance]] $pin
    }
  }
  if {![dict size $clock_pins]} {
    error "flat_timing: no port registers found in $slice"
  }
  return [dict values $clock_pins]
}

proc span {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set clock_pins {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  dict set clock_pins $pair station [lmap cell [registers "g_pair\[$pair\].u_station."] {register_clock $cell}]
  dict set clock_pins $pair west [port_register_clocks u_slice_l$pair]
  dict set clock_pins $pair east [port_register_clocks u_slice_r$pair]
}

foreach arrival_side {midway early late} {
  note "\nclock arrival at the stations' registers and the slices' port registers, $arrival_side (ps)"
  note "pair  station           slice west        slice east        port registers  spread"
  set worst_spread($arrival_side) 0.0
  for {set pair 0} {$pair < $pairs} {incr pair} {
    foreach group {station west east} {
      set $group [lmap pin [dict get $clock_pins $pair $group] {clock_arrival $pin}]
    }
    lassign [span [concat $station $west $east]] low high
    set spread [expr {$high - $low}]
    set worst_spread($arrival_side) [expr {max($worst_spread($arrival_side), $spread)}]
    note [format "%-5d %-17s %-17s %-17s %-15s %.1f" $pair [join [lmap v [span $station] {ps $v}] " to "] \
      [join [lmap v [span $west] {ps $v}] " to "] [join [lmap v [span $east] {ps $v}] " to "] \
      "[llength $west] + [llength $east]" $spread]
  }
}
result clock:spread [expr {$worst_spread(midway) <= $max_clock_spread}] \
  "worst spread in a pair [ps $worst_spread(midway)] ps midway between early and late\
 ([ps $worst_spread(early)] early, [ps $worst_spread(late)] late), target $max_clock_spread at most"

# SPINE SEGMENTS
# Worst path of each trunk to or from each station, in both modes. Scan
# inputs are left out of the data pins, so a chain that happens to link two
# units is not taken for their trunk; the scan trunk is timed through the
# slices' scan pins instead. Segment j runs between station j and the one to
# its north (the spine head for station 0), and carries the paths of
# stations j and south of it.
proc data_pins {cells} {
  set found {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[get_property $pin name] ni {CLK SI SE}} {
      lappend found $pin
    }
  }
  return $found
}

set launch [registers u_issue. 1]
set arrival [concat [registers "g_port\[0\].u_merge." 1] [registers "g_port\[1\].u_merge." 1]]
set tree [registers u_sum_tree. 1]
set engine_reset [registers u_reset.]
set trunks {down up sums reset scan}
set trunk_slack {}
note "\nspine trunks, worst slack (ps)"
note "trunk  station  setup    hold"
for {set pair 0} {$pair < $pairs} {incr pair} {
  set station [registers "g_pair\[$pair\].u_station." 1]
  set scan_pins [concat [get_pins "u_slice_l$pair/scan_in*"] [get_pins "u_slice_r$pair/scan_out*"]]
  foreach {trunk options} [list \
      down [list -from $launch -to [data_pins $station]] \
      up [list -from $station -to [data_pins $arrival]] \
      sums [list -from $station -to [data_pins $tree]] \
      reset [list -from $engine_reset -to [data_pins $station]] \
      scan [list -through $scan_pins]] {
    set row {}
    foreach delay {max min} {
      set worst [worst_path $delay {*}$options]
      if {$worst eq ""} {
        result segments:$trunk$pair 0 "no [expr {$delay eq "max" ? "setup" : "hold"}] path on the $trunk trunk at station $pair"
        lappend row "-"
      } else {
        lappend row [lindex $worst 0]
        dict set trunk_slack $trunk $pair $delay [lindex $worst 0]
      }
    }
    note [format "%-6s %-8d %-8s %s" $trunk $pair {*}[lmap value $row {expr {$value eq "-" ? "-" : [ps $value]}}]]
  }
}

set segment_rows [open ${report_base}_segments.tsv w]
note "\nspine segments, worst slack of each trunk over the stations that the segment serves (ps)"
note "segment  trunk  stations  setup    hold"
for {set segment 0} {$segment < $pairs} {incr segment} {
  foreach trunk $trunks {
    set row {}
    foreach delay {max min} {
      set worst ""
      for {set pair $segment} {$pair < $pairs} {incr pair} {
        if {[dict exists $trunk_slack $trunk $pair $delay]} {
          set slack [dict get $trunk_slack $trunk $pair $delay]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      lappend row [expr {$worst eq "" ? "-" : [ps $worst]}]
    }
    note [format "%-8d %-6s %d to %d    %-8s %s" $segment $trunk $segment [expr {$pairs - 1}] {*}$row]
    puts $segment_rows [join [list $mode $corner $segment $trunk {*}$row] \t]
  }
}
close $segment_rows

source [file join [file dirname [info script]] flat_budgets.tcl]

# SUMMARY
close $summary
set line [format "flat %s %s: setup %s ps, hold %s ps; into slices setup %s, hold %s; out of slices setup %s, hold %s;\
 clock spread %s ps; %s" $mode $corner [ps $setup] [ps $hold] \
  {*}[lmap key {{into setup} {into hold} {out_of setup} {out_of hold}} {
    expr {[dict exists $crossing {*}$key] ? [ps [dict get $crossing {*}$key]] : "-"}
  }] [ps $worst_spread(midway)] [expr {$failures ? "FAIL ($failures)" : "PASS"}]]
puts $line
set file [open ${report_base}_line.txt w]
puts $file $line
close $file
if {$failures} {
  exit 1
}
