# SLICE CLOCK BALANCE
# Sourced by flow/top_cts_b6.tcl once the tree stands, before timing repair.
#
# Flat timing wants the slices' port registers and the stations' registers of
# a pair to be clocked together at SS and at FF. The clock reaches a slice's
# port registers through its clock pin and then its own tree, whose delay the
# slice's views give per corner (min and max clock tree path). That tree
# scales less from FF to SS than the top's branches to the stations, which
# pass more cells: with the slice pin balanced at one corner the slices stood
# 25 ps early at SS and up to 9 ps late at FF (Derivative note, section Clock
# balance). One delay that scales like the top's tree cannot match both
# corners, so each slice pin gets the branch, out of a small set, whose
# delays at both corners bring it closest to its stations:
#   - its place on the tree: the leaf net that the builder gave it (tap 0),
#     or a leaf buffer of its own of another kind or size, where the
#     builder's stands (tap 1);
#   - no cell or one cell in front of the pin, of kinds that scale more
#     (RVT and LVT delay cells and buffers).
# Wires stay as the builder laid them, so the estimate that judges a branch
# holds after routing: branches hung on nets further up the tree, with long
# new wires, read 17 ps apart between the two slices of a pair in flat
# timing where the estimate read them equal (run b6_balance_d).
# Each choice is tried on the design (begin_trial, then end_trial -undo),
# timed at both corners on estimated wires, and judged by the spread that it
# leaves in the slice's pair, the larger of SS and FF, and then by the larger
# of the two offsets between the slice's port registers, taken at the middle
# of its view's clock tree paths at the slew on its pin, and the middle of
# its pair's station registers. The views are the files of the slice's own
# flow, so the branch follows the slice when the slice changes. The cells
# that are kept are marked dont_touch, so that timing repair leaves them.
#
# Needs from the caller: corners slow and fast, propagated clocks and
# report_dir (flow/top_report.tcl).

set balance_pairs 4
set balance_taps {0 1}
# Cells in front of a pin that stays on its leaf net.
set balance_leaf_chains {
  {}
  BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
  BUFx12f_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R
}
# A pin moved to the net ahead of its leaf buffer gets a leaf of its own, of
# another kind or size, where the builder's leaf stands, and may get a cell
# in front of the pin.
set balance_upper_chains {}
foreach first {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL
    BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_SL BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R} {
  foreach last {{} BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_L} {
    lappend balance_upper_chains [concat [list $first] $last]
  }
}

# The slice's view of each corner: the Liberty among the corner's files whose
# library the slice's flow named map_slice_*.
proc balance_view {libs} {
  foreach lib $libs {
    if {[string match *.lib $lib]} {
      set file [open $lib]
      set head [read $file 400]
      close $file
      if {[regexp {library\s*\(\s*"?map_slice_\w+"?\s*\)} $head]} {
        return $lib
      }
    }
  }
  error "top_clock_balance: no slice view among $libs"
}

# Rising arrival and slew at a pin in one corner, midway between early and
# late, as flat timing judges the clock.
proc balance_arrival {corner pin} {
  sta::with_output_to_variable text { report_arrival -scene $corner $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "top_clock_balance: no rising clock arrival at [get_full_name $pin] in '$text'"
  }
  return [expr {($early + $late) / 2.0}]
}
proc balance_slew {corner pin} {
  sta::with_output_to_variable text { report_slews -scene $corner $pin }
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> low high]} {
    error "top_clock_balance: no rising slew at [get_full_name $pin] in '$text'"
  }
  return [expr {($low + $high) / 2.0}]
}

# The view's tree delay at a slew: its clock tree path table of the rising
# edge, read once for each corner, between its two nearest points.
proc balance_table {corner kind} {
  if {![info exists ::balance_tables($corner,$kind)]} {
    set file [open $::balance_view($corner)]
    set text [read $file]
    close $file
    set table [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
    if {![regexp $table $text -> template values]} {
      error "top_clock_balance: $::balance_view($corner) has no $kind table"
    }
    set axis [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $axis $text -> index]} {
      error "top_clock_balance: $::balance_view($corner) has no template $template"
    }
    set ::balance_tables($corner,$kind) [list [split [string map {" " ""} $index] ,] \
      [split [string map {" " ""} $values] ,]]
  }
  return $::balance_tables($corner,$kind)
}
proc balance_tree {corner kind slew} {
  lassign [balance_table $corner $kind] index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1} {incr i} {
    if {$slew <= [lindex $index [expr {$i + 1}]]} {
      break
    }
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Middle of the stations' registers of a pair, and of a slice's port
# registers, in one corner. The stations' registers are the edge-triggered
# ones, as flat timing takes them, without their clock gates.
proc balance_init {} {
  set ::balance_view(slow) [balance_view $::env(TOP_LIBS)]
  set ::balance_view(fast) [balance_view $::env(TOP_LIBS_FF)]
  set ::balance_station_pins {}
  set registers [all_registers -cells -edge_triggered]
  for {set pair 0} {$pair < $::balance_pairs} {incr pair} {
    set prefix "g_pair\[$pair\].u_station."
    set pins {}
    foreach cell $registers {
      if {[string first $prefix [get_full_name $cell]] == 0} {
        lappend pins [get_pins -of_objects $cell -filter "is_register_clock"]
      }
    }
    if {![llength $pins]} {
      error "top_clock_balance: no registers under $prefix"
    }
    dict set ::balance_station_pins $pair $pins
  }
}
proc balance_stations {corner pair} {
  set arrivals [lmap pin [dict get $::balance_station_pins $pair] {balance_arrival $corner $pin}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  return [list [expr {($low + $high) / 2.0}] $low $high]
}
proc balance_slice {corner slice} {
  set pin [get_pins $slice/clk]
  set slew [balance_slew $corner $pin]
  set tree [expr {([balance_tree $corner min_clock_tree_path $slew] + \
    [balance_tree $corner max_clock_tree_path $slew]) / 2.0}]
  return [expr {[balance_arrival $corner $pin] + $tree}]
}
# Offsets of a slice against its stations, SS then FF, and the larger size.
proc balance_offsets {slice pair} {
  set offsets {}
  foreach corner {slow fast} {
    lappend offsets [expr {[balance_slice $corner $slice] - [lindex [balance_stations $corner $pair] 0]}]
  }
  return [concat $offsets [tcl::mathfunc::max {*}[lmap o $offsets {expr {abs($o)}}]]]
}

# Spread of a pair in one corner as flat timing will read it: the stations'
# registers, and each slice's port registers around its middle by a quarter
# of its view's span from the min to the max clock tree path (run
# b6_flat_b: the port registers' midway arrivals spanned 14.6 ps at SS and
# 9.5 ps at FF, for view spans of 35.6 and 18.0 ps).
proc balance_spread {corner pair} {
  lassign [balance_stations $corner $pair] - low high
  foreach side {l r} {
    set pin [get_pins u_slice_$side$pair/clk]
    set slew [balance_slew $corner $pin]
    set half [expr {([balance_tree $corner max_clock_tree_path $slew] - \
      [balance_tree $corner min_clock_tree_path $slew]) / 4.0}]
    set middle [balance_slice $corner u_slice_$side$pair]
    set low [expr {min($low, $middle - $half)}]
    set high [expr {max($high, $middle + $half)}]
  }
  return [expr {$high - $low}]
}

# One branch: the slice pin moved up the tree by tap buffers, then the
# chain of cells in front of it.
proc balance_apply {slice tap chain} {
  set pin [get_pins $slice/clk]
  set block [ord::get_db_block]
  set driver_place {}
  for {set level 0} {$level < $tap} {incr level} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "top_clock_balance: [get_full_name $net] has no single driver"
    }
    set ahead [get_nets -of_objects [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]]
    if {[llength $ahead] != 1} {
      error "top_clock_balance: the driver of [get_full_name $net] has no single input net"
    }
    disconnect_pin $net $pin
    connect_pin $ahead $pin
    set place [[$block findInst [get_full_name [get_property $driver instance]]] getLocation]
    set dbu [$block getDefUnits]
    set driver_place [list [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]
  }
  # Each new cell goes between the pin and what drove it, so the chain is
  # put in from its first cell on. On a pin moved up the tree the first one
  # stands where the buffer that it passes by stands.
  set stage 0
  foreach cell $chain {
    set name ${slice}_clock_balance$stage
    set where {}
    if {$stage == 0 && [llength $driver_place]} {
      set where [list -location $driver_place]
    }
    insert_buffer -buffer_cell $cell -load_pins [get_pins $slice/clk] -buffer_name $name -net_name $name {*}$where
    incr stage
  }
}

# A slice's pin back on the leaf net that the builder gave it, and its
# branch's cells gone.
proc balance_restore {slice} {
  set pin [get_pins $slice/clk]
  set net [get_nets -of_objects $pin]
  set leaf [get_nets $::balance_leaf_net($slice)]
  if {[get_full_name $net] ne [get_full_name $leaf]} {
    disconnect_pin $net $pin
    connect_pin $leaf $pin
  }
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match ${slice}_clock_balance* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
          $iterm disconnect
          odb::dbNet_destroy $net
        } elseif {$net ne "NULL"} {
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $inst
    }
  }
}

# A leaf buffer that lost all its loads to the moves goes.
proc balance_drop_idle_leaves {} {
  set block [ord::get_db_block]
  set dropped {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      lappend dropped [$inst getName]
      if {$net ne "NULL"} {
        $output disconnect
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
    }
  }
  return $dropped
}

proc balance_branch_name {branch} {
  lassign $branch tap chain
  return "tap $tap [expr {[llength $chain] ? [join $chain +] : "no cell"}]"
}

# One trial of a branch for each slice of a pair: the larger offset of the
# two slices at either corner and the spread, the larger of SS and FF. The
# design goes back to what it was.
proc balance_try {pair west_branch east_branch} {
  begin_trial
  balance_place $pair $west_branch $east_branch
  # Leaf buffers left without loads go here too, as they will at the end.
  balance_drop_idle_leaves
  estimate_parasitics -placement
  set worst 0.0
  set offsets {}
  foreach side {l r} {
    lassign [balance_offsets u_slice_$side$pair $pair] ss ff size
    lappend offsets [format "%5.1f %5.1f" $ss $ff]
    set worst [expr {max($worst, $size)}]
  }
  set spread [expr {max([balance_spread slow $pair], [balance_spread fast $pair])}]
  end_trial -undo
  puts $::balance_report [format "pair %d west %-44s east %-44s %s  %s %8.1f %8.1f" $pair \
    [balance_branch_name $west_branch] [balance_branch_name $east_branch] {*}$offsets $worst $spread]
  return [list $worst $spread]
}

# A pair's slices on the given branches, from the tree as built.
proc balance_place {pair west_branch east_branch} {
  balance_restore u_slice_l$pair
  balance_restore u_slice_r$pair
  balance_apply u_slice_l$pair {*}$west_branch
  balance_apply u_slice_r$pair {*}$east_branch
}

# The balance itself, called once the tree stands.
proc balance_slice_clocks {} {
  global balance_pairs balance_taps balance_leaf_chains balance_upper_chains balance_view report_dir
  balance_init
  set ::balance_report [open $report_dir/5_cts_balance.txt w]
  puts $::balance_report "Slice clock balance (flow/top_clock_balance_b6.tcl): offsets of each slice's port\
  registers from the middle of its pair's stations, in ps, on estimated wires"
  puts $::balance_report "views: slow $balance_view(slow), fast $balance_view(fast)"
  puts $::balance_report "trials: offset is the larger of both slices at either corner, spread the larger of SS and FF"

  estimate_parasitics -placement
  for {set pair 0} {$pair < $balance_pairs} {incr pair} {
    foreach side {l r} {
      set ::balance_leaf_net(u_slice_$side$pair) [get_full_name [get_nets -of_objects [get_pins u_slice_$side$pair/clk]]]
      set kept(u_slice_$side$pair) [list 0 {}]
    }
  }
  # Both slices of a pair first take the same branch, since either one can
  # set the pair's spread. The five best branches are then paired in every
  # way between the two slices, and the best pairing is kept. Each pair's
  # choice moves the others' a little, since they share the upper tree, so
  # the pairs are balanced twice over.
  foreach sweep {1 2} {
  for {set pair 0} {$pair < $balance_pairs} {incr pair} {
    set west u_slice_l$pair
    set east u_slice_r$pair
    set tried [list [concat [list $kept($west) $kept($east)] [balance_try $pair $kept($west) $kept($east)]]]
    foreach tap $balance_taps {
      foreach chain [expr {$tap ? $balance_upper_chains : $balance_leaf_chains}] {
        set branch [list $tap $chain]
        lappend tried [concat [list $branch $branch] [balance_try $pair $branch $branch]]
      }
    }
    set ranked [lsort -real -index 3 [lsort -real -index 2 $tried]]
    set best [lindex $ranked 0]
    set shortlist [lmap entry [lrange $ranked 0 4] {lindex $entry 0}]
    foreach west_branch $shortlist {
      foreach east_branch $shortlist {
        if {$west_branch eq $east_branch} {
          continue
        }
        set entry [concat [list $west_branch $east_branch] [balance_try $pair $west_branch $east_branch]]
        lassign $entry - - worst spread
        if {$spread < [lindex $best 3] - 0.5 || ($spread < [lindex $best 3] + 0.5 && $worst < [lindex $best 2])} {
          set best $entry
        }
      }
    }
    lassign $best west_branch east_branch worst spread
    balance_place $pair $west_branch $east_branch
    set kept($west) $west_branch
    set kept($east) $east_branch
    puts $::balance_report [format "sweep %d, pair %d kept: %s %s, %s %s; offset %.1f, spread %.1f" $sweep $pair \
      $west [balance_branch_name $west_branch] $east [balance_branch_name $east_branch] $worst $spread]
  }
  }
  set dropped [balance_drop_idle_leaves]
  puts $::balance_report "leaf buffers without loads removed: [expr {[llength $dropped] ? [join $dropped] : "none"}]"

  # The kept cells stay as built.
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_clock_balance* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }

  # Result with every branch in place.
  estimate_parasitics -placement
  puts $::balance_report "\nwith all branches kept"
  puts $::balance_report [format "%-11s %8s %8s %8s   %s" slice SS FF worst "stations SS low-high, FF low-high"]
  for {set pair 0} {$pair < $balance_pairs} {incr pair} {
    lassign [balance_stations slow $pair] - slow_low slow_high
    lassign [balance_stations fast $pair] - fast_low fast_high
    foreach side {l r} {
      lassign [balance_offsets u_slice_$side$pair $pair] ss ff worst
      puts $::balance_report [format "%-11s %8.1f %8.1f %8.1f   %.1f-%.1f, %.1f-%.1f" u_slice_$side$pair \
        $ss $ff $worst $slow_low $slow_high $fast_low $fast_high]
    }
    puts $::balance_report [format "pair %d: foreseen spread %.1f ps at SS, %.1f ps at FF" $pair \
      [balance_spread slow $pair] [balance_spread fast $pair]]
  }
  close $::balance_report
}
