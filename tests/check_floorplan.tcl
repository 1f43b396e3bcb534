foreach lef $::env(SLICE_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set settings {}
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set settings {*}$line
  } elseif {[llength $line] != 0} {
    close $file
    error "check_floorplan: unread line '$line' in $::env(CHECK_SETTINGS)"
  }
}
close $file

# TARGETS
set target_utilization 0.56
set utilization_band 0.03   ;# the placed core may lie this far either side
set max_routing_layer M5
set pin_layer M4
set supply_pin_layer M5
set min_west_band 10.0   ;# lane logic also uses the bands above and below the SRAMs
set min_aspect 1.95
set max_aspect 2.2      ;# roughly 2:1, wider only where the SRAM row needs it
set min_channel 14.0
set min_halo 1.0
set chain_count 4
set pin_groups {
  {op0_}
  {res0_}
  {psum_}
  {clk rst_n scan_en scan_in scan_out}
  {res1_}
  {op1_}
}

set failures 0
proc result {name ok text} {
  global failures
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# SETTINGS
foreach name {target_utilization max_routing_layer pin_layer min_channel min_west_band max_aspect halo} {
  if {![dict exists $settings $name]} {
    result settings 0 "no $name in the flow's settings"
  }
}
if {$failures} {
  exit 1
}
result settings:utilization [expr {abs([dict get $settings target_utilization] - $target_utilization) < 1e-6}] \
  "flow aims at [dict get $settings target_utilization], target $target_utilization"
result settings:routing [expr {[dict get $settings max_routing_layer] eq $max_routing_layer}] \
  "flow routes up to [dict get $settings max_routing_layer], target $max_routing_layer"
result settings:pins [expr {[dict get $settings pin_layer] eq $pin_layer}] \
  "flow puts pins on [dict get $settings pin_layer], target $pin_layer"
result settings:channel [expr {[dict get $settings min_channel] >= $min_channel}] \
  "flow keeps channels of [dict get $settings min_channel] um at least, target $min_channel"
result settings:halo [expr {[dict get $settings halo] >= $min_halo}] \
  "flow keeps [dict get $settings halo] um around macros, target $min_halo"
result settings:west_band [expr {[dict get $settings min_west_band] >= $min_west_band}] \
  "flow keeps a west band of [dict get $settings min_west_band] um at least, target $min_west_band"
result settings:aspect [expr {[dict get $settings max_aspect] <= $max_aspect}] \
  "flow widens the core up to [dict get $settings max_aspect]:1, target $max_aspect:1 at most"

# UTILIZATION
set macros {}
set cells {}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set used [expr {$used + $area}]
  } elseif {![$master isFiller]} {
    lappend cells $inst
    set used [expr {$used + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$used / $core_area}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_band}] \
  "[format %.1f [expr {100 * $utilization}]] % of the core, target [format %.0f [expr {100 * $target_utilization}]] % +- [format %.0f [expr {100 * $utilization_band}]]"
set aspect [expr {[um [$core dx]] / [um [$core dy]]}]
result outline [expr {$aspect >= $min_aspect && $aspect <= $max_aspect + 0.01}] \
  "core [format %.2f [um [$core dx]]] x [format %.2f [um [$core dy]]] um, aspect [format %.2f $aspect], target $min_aspect to $max_aspect"

# MACROS
set row {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend row [list [$box xMin] $inst]
}
set row [lmap item [lsort -integer -index 0 $row] {lindex $item 1}]
result macros:count [expr {[llength $row] > 0 && [llength $row] % 2 == 0}] "[llength $row] macros in pairs"
set y_values [lsort -integer -unique [lmap inst $row {[$inst getBBox] yMin}]]
set row_spread [um [expr {[lindex $y_values end] - [lindex $y_values 0]}]]
result macros:row [expr {$row_spread <= 0.05}] "macros stand in one row, [format %.3f $row_spread] um apart at most"
for {set index 0} {$index + 1 < [llength $row]} {incr index 2} {
  set west [lindex $row $index]
  set east [lindex $row [expr {$index + 1}]]
  set pair [expr {$index / 2}]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  result macros:orientation:$pair \
    [expr {[list [$west getOrient] [$east getOrient]] in {{MY R0} {R180 MX}} && [$west_box getDY] > [$west_box getDX] && [$east_box getDY] > [$east_box getDX]}] \
    "[$west getName] [$west getOrient], [$east getName] [$east getOrient], upright with pin edges facing"
  set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  result macros:channel:$pair [expr {$channel >= $min_channel}] "channel [format %.2f $channel] um, target $min_channel at least"
  if {$index + 2 < [llength $row]} {
    set next_box [[lindex $row [expr {$index + 2}]] getBBox]
    result macros:back_to_back:$pair [expr {[$next_box xMin] == [$east_box xMax]}] "pair $pair abuts the next pair"
  }
}
if {[llength $row]} {
  set band [um [expr {[[[lindex $row 0] getBBox] xMin] - [$core xMin]}]]
  result macros:west_band [expr {$band >= $min_west_band - 0.1}] "[format %.2f $band] um free west of the SRAMs, target $min_west_band at least"
  set east_gap [um [expr {[$core xMax] - [[[lindex $row end] getBBox] xMax]}]]
  result macros:east_edge [expr {abs($east_gap) < 0.06}] "row ends [format %.3f $east_gap] um inside the east edge of the core"
  set centre_gap [um [expr {abs(([[[lindex $row 0] getBBox] yMin] + [[[lindex $row 0] getBBox] yMax]) - ([$core yMin] + [$core yMax])) / 2}]]
  result macros:centre_line [expr {$centre_gap < 0.3}] "row [format %.3f $centre_gap] um off the centre line"
}

# KEEP-OUTS
set halo [expr {round([dict get $settings halo] * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies within [dict get $settings halo] um of [$macro getName]"
      }
    }
  }
}
result keepout [expr {$intruders == 0}] "$intruders cells within the macro halos"

# PINS
set misplaced 0
set order {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    incr misplaced
    puts "  $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $supply_pin_layer} {
          incr misplaced
          puts "  $name has a pin on $layer"
        }
      } elseif {$layer ne $pin_layer || [$box xMin] != [$die xMin]} {
        incr misplaced
        puts "  $name is on $layer at ([um [$box xMin]], [um [$box yMin]])"
      } else {
        lappend order [list [expr {-[$box yMin]}] $name]
      }
    }
  }
}
result pins:edge [expr {$misplaced == 0}] "$misplaced ports off the west edge or off $pin_layer (supplies $supply_pin_layer)"

set group_of_pin {}
set last_group -1
set out_of_order 0
foreach item [lsort -integer -index 0 $order] {
  set name [lindex $item 1]
  regsub {\[[0-9]+\]$} $name {} port
  set group -1
  for {set index 0} {$index < [llength $pin_groups]} {incr index} {
    foreach prefix [lindex $pin_groups $index] {
      if {$port eq $prefix || [string match ${prefix}* $port]} {
        set group $index
      }
    }
  }
  if {$group < $last_group || $group < 0} {
    incr out_of_order
    puts "  $name is out of the north to south order"
  }
  set last_group [expr {max($last_group, $group)}]
}
result pins:order [expr {$out_of_order == 0}] "$out_of_order pins out of order"

# SCAN CHAINS
set flops {}
set plain 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] 0
  } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    incr plain
  }
}
result scan:swap [expr {$plain == 0 && [dict size $flops] > 0}] "[dict size $flops] scan flops, $plain sequential cells without scan"

# Scan flops whose SI the net reaches, through the buffers and inverters
# that repair may have put into a chain.
proc scan_loads {net flops {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $flops [$inst getName]]} {
      lappend found $inst
    } elseif {$depth < 8 && [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] $flops [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port_net {depth 0}} {
  if {$net eq $port_net} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$depth < 8 && [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port_net [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    result scan:chain$chain 0 "no scan_in\[$chain\] or scan_out\[$chain\]"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set ended 0
  while {1} {
    set next [scan_loads $net $flops]
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    if {[dict get $flops [$flop getName]]} {
      break
    }
    dict set flops [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
    if {[reaches_port $net [$scan_out getNet]]} {
      set ended 1
      break
    }
  }
  incr chained $length
  result scan:chain$chain $ended "$length flops from scan_in\[$chain\][expr {$ended ? " to scan_out\[$chain\]" : ", then broken"}]"
}
result scan:coverage [expr {$chained == [dict size $flops]}] "$chained of [dict size $flops] scan flops on the chains"

# ROUTING LAYERS
# Nothing is routed yet but the supply grid, which must stay within the
# signal layers too.
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
result routing [expr {$high_shapes == 0}] "$high_shapes grid shapes above $max_routing_layer"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
