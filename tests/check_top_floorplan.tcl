foreach lef $::env(CHECK_LEFS) {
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
    error "check_top_floorplan: unread line '$line' in $::env(CHECK_SETTINGS)"
  }
}
close $file

# TARGETS
set min_aspect 1.05              ;# height over width, about 1.1:1
set max_aspect 1.15
set max_pair_gap 12.0
set spine_band {16.0 20.0}       ;# about 18 um
set north_band {36.0 44.0}       ;# about 40 um
set max_margin 3.0               ;# die edge to the nearest slice, west, east and south
set max_signal_layer M7
set supply_top_layer M9
set crossing_layers {M6 M7}      ;# the only signal layers over a slice
set pairs 4
set slice_chains 4
set own_chains 4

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

proc level {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

set block [ord::get_db_block]
set die [$block getDieArea]

# SETTINGS
foreach name {aspect_target max_pair_gap spine_target north_band_target max_signal_layer supply_top_layer} {
  if {![dict exists $settings $name]} {
    result settings 0 "no $name in the flow's settings"
  }
}
if {$failures} {
  exit 1
}
set aspect_target [dict get $settings aspect_target]
result settings:aspect [expr {$aspect_target >= $min_aspect && $aspect_target <= $max_aspect}] \
  "flow aims at $aspect_target:1, target $min_aspect to $max_aspect"
result settings:pair_gap [expr {[dict get $settings max_pair_gap] <= $max_pair_gap}] \
  "flow allows channels of [dict get $settings max_pair_gap] um between pairs, target $max_pair_gap at most"
result settings:routing [expr {[level [dict get $settings max_signal_layer]] <= [level $max_signal_layer]}] \
  "flow routes signals up to [dict get $settings max_signal_layer], target $max_signal_layer"
result settings:supply [expr {[level [dict get $settings supply_top_layer]] <= [level $supply_top_layer]}] \
  "flow puts supplies up to [dict get $settings supply_top_layer], target $supply_top_layer"

# DIE
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_height / $die_width}]
result die:aspect [expr {$aspect >= $min_aspect && $aspect <= $max_aspect}] \
  "die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.3f $aspect], target $min_aspect to $max_aspect"

# SLICES
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set slices [$inst getName] $inst
  }
}
set expected {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  lappend expected u_slice_l$pair u_slice_r$pair
}
result slices:names [expr {[lsort [dict keys $slices]] eq [lsort $expected]}] \
  "blocks [lsort [dict keys $slices]]"
if {[lsort [dict keys $slices]] ne [lsort $expected]} {
  puts "check_top_floorplan: $failures checks failed"
  exit 1
}

set center [expr {([$die xMin] + [$die xMax]) / 2}]
set west_x [lsort -unique [lmap pair {0 1 2 3} {[[dict get $slices u_slice_l$pair] getBBox] xMin}]]
set east_x [lsort -unique [lmap pair {0 1 2 3} {[[dict get $slices u_slice_r$pair] getBBox] xMin}]]
result slices:columns [expr {[llength $west_x] == 1 && [llength $east_x] == 1}] \
  "west column at x [lmap x $west_x {um $x}], east column at x [lmap x $east_x {um $x}]"

for {set pair 0} {$pair < $pairs} {incr pair} {
  set west [dict get $slices u_slice_l$pair]
  set east [dict get $slices u_slice_r$pair]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set ok [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && [$west_box xMax] <= $center && [$east_box xMin] >= $center}]
  result slices:orientation:$pair $ok \
    "u_slice_l$pair [$west getOrient] west of the center, u_slice_r$pair [$east getOrient] east of it, target MY and R0"
  result slices:row:$pair [expr {[$west_box yMin] == [$east_box yMin]}] \
    "pair $pair at y [um [$west_box yMin]] and [um [$east_box yMin]]"
  if {$pair > 0} {
    set north_box [[dict get $slices u_slice_l[expr {$pair - 1}]] getBBox]
    set gap [um [expr {[$north_box yMin] - [$west_box yMax]}]]
    result slices:channel:$pair [expr {$gap >= 0 && $gap <= $max_pair_gap}] \
      "pair [expr {$pair - 1}] stands [format %.3f $gap] um north of pair $pair, target 0 to $max_pair_gap"
  }
}

set west0 [[dict get $slices u_slice_l0] getBBox]
set east0 [[dict get $slices u_slice_r0] getBBox]
set pair0 $west0
set pair3 [[dict get $slices u_slice_l3] getBBox]
set spine [um [expr {[$east0 xMin] - [$west0 xMax]}]]
result size:spine [expr {$spine >= [lindex $spine_band 0] && $spine <= [lindex $spine_band 1]}] \
  "spine channel [format %.3f $spine] um, target $spine_band"
set north [um [expr {[$die yMax] - [$pair0 yMax]}]]
result size:north_band [expr {$north >= [lindex $north_band 0] && $north <= [lindex $north_band 1]}] \
  "north band [format %.3f $north] um, target $north_band"
set margins [list [um [expr {[$west0 xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [$east0 xMax]}]] \
  [um [expr {[$pair3 yMin] - [$die yMin]}]]]
result size:margins [expr {[tcl::mathfunc::min {*}$margins] >= 0 && [tcl::mathfunc::max {*}$margins] <= $max_margin}] \
  "west, east and south margins [lmap value $margins {format %.3f $value}] um, target $max_margin at most"

# TAPS
# The top's taps must be the slice's own tap cell, since sign-off's well
# check knows a tap only by the masters that the top places.
set slice_taps {}
set file [open $::env(CHECK_SLICE_DEF)]
set in_components 0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master ne "NULL" && [$master getType] eq "CORE_WELLTAP"} {
      dict incr slice_taps $master_name
    }
  }
}
close $file
set top_taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict incr top_taps [[$inst getMaster] getName]
  }
}
set foreign {}
foreach name [dict keys $top_taps] {
  if {![dict exists $slice_taps $name]} {
    lappend foreign $name
  }
}
result taps:master [expr {[dict size $top_taps] > 0 && [dict size $slice_taps] > 0 && ![llength $foreign]}] \
  "top taps $top_taps, slice taps $slice_taps"

# PORTS
set misplaced 0
set wrong_half 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    incr misplaced
    puts "  $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] != [$die yMax] || [level $layer] > [level $max_signal_layer]} {
        incr misplaced
        puts "  $name is on $layer at ([um [$box xMin]], [um [$box yMin]])"
      }
      if {([regexp {^(req|rsp)0_} $name] && [$box xMax] > $center) ||
          ([regexp {^(req|rsp)1_} $name] && [$box xMin] < $center)} {
        incr wrong_half
        puts "  $name is at x [um [$box xMin]], in the other port's half"
      }
    }
  }
}
result ports:edge [expr {$misplaced == 0}] "$misplaced ports off the north edge or above $max_signal_layer"
result ports:halves [expr {$wrong_half == 0}] "$wrong_half port 0 pins east or port 1 pins west of the center"

# PORT GROUPS
# West to east: request 0, response 0, response 1, request 1, each group
# apart from the next, and each data bus with its highest bit westmost.
set spans {}
set out_of_order 0
foreach group {req0 rsp0 rsp1 req1} {
  set xs {}
  set bits {}
  foreach bterm [$block getBTerms] {
    if {![string match ${group}_* [$bterm getName]] || ![llength [$bterm getBPins]]} {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend xs [$box xMin]
    if {[regexp {_data\[([0-9]+)\]$} [$bterm getName] -> bit]} {
      lappend bits [list $bit [$box xMin]]
    }
  }
  if {![llength $xs]} {
    incr out_of_order
    puts "  group $group has no pins"
    continue
  }
  lappend spans [list $group [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  set previous {}
  foreach bit [lsort -integer -decreasing -index 0 $bits] {
    if {$previous ne {} && [lindex $bit 1] <= $previous} {
      incr out_of_order
      puts "  ${group}_data\[[lindex $bit 0]\] is not east of the bit above it"
    }
    set previous [lindex $bit 1]
  }
}
for {set i 1} {$i < [llength $spans]} {incr i} {
  lassign [lindex $spans [expr {$i - 1}]] west_group west_min west_max
  lassign [lindex $spans $i] east_group east_min east_max
  if {$west_max >= $east_min} {
    incr out_of_order
    puts "  $west_group reaches x [um $west_max], past the start of $east_group at [um $east_min]"
  }
}
result ports:order [expr {$out_of_order == 0}] "$out_of_order pins or groups out of the order request 0, response 0, response 1, request 1"

# ROUTING LAYERS
# Signal wires stay on M7 and below, and cross a slice only on M6 and M7.
# Supply shapes stay on M9 and below.
set high_signals 0
set low_crossings 0
set high_supplies 0
set slice_boxes [lmap inst [dict values $slices] {$inst getBBox}]
set pin_reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]   ;# pin depth and its access
set path_itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [level $supply_top_layer]} {
          incr high_supplies
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  odb::dbWirePathItr_begin $path_itr $wire
  while {[odb::dbWirePathItr_getNextPath $path_itr $path]} {
    while {[odb::dbWirePathItr_getNextShape $path_itr $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > [level $max_signal_layer]} {
        incr high_signals
      }
      if {[$layer getName] in $crossing_layers} {
        continue
      }
      # A wire may reach a pin at the slice's edge, never run into the outline.
      foreach box $slice_boxes {
        set inside_x [expr {min([$shape xMax], [$box xMax]) - max([$shape xMin], [$box xMin])}]
        set inside_y [expr {min([$shape yMax], [$box yMax]) - max([$shape yMin], [$box yMin])}]
        if {$inside_x > $pin_reach && $inside_y > 0} {
          incr low_crossings
        }
      }
    }
  }
}
result routing:signals [expr {$high_signals == 0}] "$high_signals signal wire shapes above $max_signal_layer"
result routing:crossings [expr {$low_crossings == 0}] "$low_crossings signal wire shapes inside a slice below [lindex $crossing_layers 0]"
result routing:supplies [expr {$high_supplies == 0}] "$high_supplies supply shapes above $supply_top_layer"

# SCAN CHAINS
# A chain element is a top scan flop (SI to QN) or a slice chain (scan_in[k]
# to scan_out[k]). Buffers and inverters that repair put into a chain are
# passed through.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}

# Hold repair strings buffers onto the scan inputs of a routed top, so the
# trace passes any number of buffers and inverters, and stops only at a net
# that it has passed before.
proc through_buffers {net} {
  set seen [dict create $net 1]
  set nets [list $net]
  set index 0
  while {$index < [llength $nets]} {
    set current [lindex $nets $index]
    incr index
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend nets $next
        }
      }
    }
  }
  return $nets
}

proc chain_loads {net} {
  set found {}
  foreach each [through_buffers $net] {
    foreach iterm [$each getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> k]} {
        lappend found [list $inst $k]
      } elseif {$pin eq "SI"} {
        lappend found [list $inst SI]
      }
    }
  }
  return $found
}

proc reaches_port {net port_net} {
  expr {$port_net in [through_buffers $net]}
}

set chained 0
set chain_count [expr {$pairs * $slice_chains + $own_chains}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
    result scan:chain$chain 0 "no scan_in\[$chain\] or scan_out\[$chain\]"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set blocks {}
  set ended 0
  while {1} {
    set next [chain_loads $net]
    if {[llength $next] != 1} {
      break
    }
    lassign [lindex $next 0] inst pin
    if {$pin eq "SI"} {
      if {![dict exists $flops [$inst getName]] || [dict get $flops [$inst getName]]} {
        break
      }
      dict set flops [$inst getName] 1
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      lappend blocks "[$inst getName]:$pin"
      set net [[$inst findITerm "scan_out\[$pin\]"] getNet]
    }
    if {$net eq "NULL"} {
      break
    }
    if {[reaches_port $net [$scan_out getNet]]} {
      set ended 1
      break
    }
  }
  if {$chain < $pairs * $slice_chains} {
    set pair [expr {$chain / $slice_chains}]
    set k [expr {$chain % $slice_chains}]
    set ok [expr {$ended && $blocks eq [list u_slice_l$pair:$k u_slice_r$pair:$k]}]
    result scan:chain$chain $ok "[expr {$ended ? "ends on scan_out\[$chain\]" : "broken"}] through [expr {[llength $blocks] ? [join $blocks {, }] : "no slice"}] and $length top flops, target u_slice_l$pair then u_slice_r$pair chain $k"
  } else {
    result scan:chain$chain [expr {$ended && $length > 0 && ![llength $blocks]}] \
      "$length top flops[expr {$ended ? " to scan_out\[$chain\]" : ", then broken"}]"
  }
  incr chained $length
}
result scan:coverage [expr {$chained == [dict size $flops] && $chained > 0}] "$chained of [dict size $flops] top scan flops on the chains"

if {$failures} {
  puts "check_top_floorplan: $failures checks failed"
  exit 1
}
puts "check_top_floorplan: all checks passed"
