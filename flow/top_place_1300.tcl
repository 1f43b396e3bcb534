# Placement of the 1.3 GHz grade's top. It is flow/top_place.tcl with the
# grade's margins (flow/top_margins_1300.tcl) and repeaters on the scan
# inputs as well as the scan outputs (Design review, DR-18).
define_corners slow fast
foreach lib $::env(TOP_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_LIBS_FF) {
  read_liberty -corner fast $lib
}
read_db $::env(TOP_BUILD)/2_2_pdn.odb
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/top_margins_1300.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/top_settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repairs keep to the cells that synthesis may use, and add no flops.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

set density 0.55

# The top's own rows are mostly empty, so area is cheap against slack.
set_opt_config -area_per_period 20 -close_reachable 1
set_effort high

# FIRST PLACEMENT
global_placement -density $density

# SCAN STITCHING
source [file dirname [info script]]/top_scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $density

# PORT BUFFERS
# Every port that switches meets a buffer of its own before any logic, and
# the repairs keep it.
set_opt_config -keep_port_buffers 1
buffer_ports

# SCAN OUTPUT REPEATERS
# The grade's repeaters are SLVT, 25 to 30 ps a stage against 35 to 50 in LVT.
# Each pair's chains leave its east slice behind the slice's weak output and
# run up the spine to the scan outputs at the north edge, up to 300 um away.
# Repair alone left gaps of up to 200 um on these nets and missed the
# functional output budget, so they get evenly spaced repeaters first.
set repeater_cell BUFx12f_ASAP7_75t_SL
set repeater_step 75.0
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set station_box [lindex [[$block findRegion pair0_station] getBoundaries] 0]
set lane_x [expr {[$station_box xMax] / double($dbu) + $repeater_lane / 2}]

proc box_center {box} {
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# A point at distance d from (x0, y0) along the way into the repeater lane,
# north up the lane, then along the north edge to (x1, y1).
proc lane_point {x0 y0 x1 y1 lane_x d} {
  set legs [list [expr {abs($lane_x - $x0)}] [expr {abs($y1 - $y0)}] [expr {abs($x1 - $lane_x)}]]
  if {$d <= [lindex $legs 0]} {
    return [list [expr {$x0 + ($lane_x > $x0 ? $d : -$d)}] $y0]
  }
  set d [expr {$d - [lindex $legs 0]}]
  if {$d <= [lindex $legs 1]} {
    return [list $lane_x [expr {$y0 + ($y1 > $y0 ? $d : -$d)}]]
  }
  set d [expr {$d - [lindex $legs 1]}]
  return [list [expr {$lane_x + ($x1 > $lane_x ? $d : -$d)}] [expr {$y1 - 2.0}]]
}

# As on the inputs (below), timing-driven placement has buffered these nets
# already, so the buffers between the slice pin and the port's own buffer
# are taken out first.
proc scan_output_buffers {slice pin} {
  set block [ord::get_db_block]
  set net [[[$block findInst $slice] findITerm $pin] getNet]
  set buffers {}
  while {[llength [$net getBTerms]] == 0} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
      error "scan output repeaters: $slice/$pin reaches [llength $loads] loads that are not one buffer"
    }
    lappend buffers $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  # The last buffer drives the port and stays.
  return [lmap inst [lrange $buffers 0 end-1] {$inst getName}]
}
set removed {}
for {set pair 0} {$pair < 4} {incr pair} {
  for {set k 0} {$k < 4} {incr k} {
    lappend removed {*}[scan_output_buffers u_slice_r$pair "scan_out\[$k\]"]
  }
}
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
}
puts "scan output repeaters: [llength $removed] buffers taken out of the chains"

set repeaters 0
for {set pair 0} {$pair < 4} {incr pair} {
  set east [$block findInst u_slice_r$pair]
  for {set k 0} {$k < 4} {incr k} {
    set chain [expr {4 * $pair + $k}]
    set source [$east findITerm "scan_out\[$k\]"]
    lassign [box_center [$source getBBox]] x0 y0
    lassign [box_center [[$block findBTerm "scan_out\[$chain\]"] getBBox]] x1 y1
    set length [expr {abs($lane_x - $x0) + abs($y1 - $y0) + abs($x1 - $lane_x)}]
    for {set i [expr {int(($length - $repeater_step / 2) / $repeater_step)}]} {$i > 0} {incr i -1} {
      set place [lane_point $x0 $y0 $x1 $y1 $lane_x [expr {$i * $repeater_step}]]
      insert_buffer -buffer_cell $repeater_cell -net [[$source getNet] getName] -location $place \
        -buffer_name scan_repeater_${chain}_$i -net_name scan_repeater_${chain}_$i
      incr repeaters
    }
  }
}

# SCAN INPUT REPEATERS
# Each pair's chains enter its west slice from the scan inputs at the north
# edge, as far away as the scan outputs are. At 769 ps the functional budget
# of those ports leaves no room for the unrepeated wire (283.6 ps to the west
# slices in release 1.0), so they get the same repeaters (Design review,
# DR-18). Timing-driven placement has already buffered these nets by its own
# estimate (three to four buffers of 30 to 45 ps, some of them 150 um from
# the port, runs grade_top_b and grade_top_f), so every buffer between the
# port and the slice pin is taken out, and a strong one goes in at the port.
# insert_buffer puts each new buffer between the driver and the net's loads,
# so, as for the outputs, the repeater farthest from the driver, here the
# port's buffer, goes in first, on the net that the driver drives.
source [file dirname [info script]]/top_scan_inputs_1300.tcl
set removed {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend removed {*}[lmap inst [lindex [scan_input_chain $chain] 1] {$inst getName}]
}
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
}
puts "scan input repeaters: [llength $removed] buffers taken out of the chains"

set input_repeaters 0
for {set pair 0} {$pair < 4} {incr pair} {
  set west [$block findInst u_slice_l$pair]
  for {set k 0} {$k < 4} {incr k} {
    set chain [expr {4 * $pair + $k}]
    set sink [$west findITerm "scan_in\[$k\]"]
    set port [$block findBTerm "scan_in\[$chain\]"]
    lassign [box_center [$sink getBBox]] x0 y0
    lassign [box_center [$port getBBox]] x1 y1
    insert_buffer -buffer_cell $repeater_cell -net [[$port getNet] getName] -location [list $x1 [expr {$y1 - 2.0}]] \
      -buffer_name scan_in_buffer_$chain -net_name scan_in_buffer_$chain
    set driver [[lindex [lindex [scan_input_chain $chain] 1] 0] findITerm Y]
    set length [expr {abs($lane_x - $x0) + abs($y1 - $y0) + abs($x1 - $lane_x)}]
    set count [expr {int(($length - $repeater_step / 2) / $repeater_step)}]
    for {set i 1} {$i <= $count} {incr i} {
      set place [lane_point $x0 $y0 $x1 $y1 $lane_x [expr {$i * $repeater_step}]]
      insert_buffer -buffer_cell $repeater_cell -net [[$driver getNet] getName] -location $place \
        -buffer_name scan_repeater_in_${chain}_$i -net_name scan_repeater_in_${chain}_$i
      incr repeaters
      incr input_repeaters
    }
  }
}
puts "scan input repeaters: $input_repeaters"

# Repair would otherwise take them out or move them, as it times one large
# buffer on the whole wire as faster, so they are legalized and then held in
# place.
detailed_placement
set_dont_touch [get_cells scan_repeater_*]
foreach inst [$block getInsts] {
  if {[string match scan_repeater_* [$inst getName]] || [string match scan_in_buffer_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
puts "scan repeaters: $repeaters"

# The chains run on M6 and M7 (flow/top_route_1300.tcl), and the estimates
# and repairs from here on are told so. Their nets are held as well: with
# the repeaters alone a chain takes about 30 ps a stage, and repair, timing
# them by the estimate's mean layer, had strung four to five more buffers of
# 25 to 45 ps on each at the ports and the slice pins (run grade_top_a).
# The scan inputs' chains are held from the port on. Hold repair with the
# slices' 50 ps margin had put four hold buffers on them behind a BUFx4
# 150 um from the port, which took the west slices' scan inputs 51 ps past
# their budget (run grade_top_d). The clock tree stage pads them for hold
# with a margin of their own.
lassign [hold_scan_inputs] scan_chain_nets
foreach inst [$block getInsts] {
  if {[string match scan_repeater_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
        lappend scan_chain_nets [[$iterm getNet] getName]
      }
    }
  }
}
set_net_routing -layers M6-M7 [get_nets [lsort -unique $scan_chain_nets]]
set_dont_touch [get_nets [lsort -unique $scan_chain_nets]]

# REPAIR
# scan_en is held by case analysis in this mode, and repair_design leaves such
# ports unbuffered unless told, so it is named here to get its tree.
estimate_parasitics -placement
repair_design -case_ports -max_wire_length 150
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 20
detailed_placement
check_placement

# REPORTS
source [file dirname [info script]]/top_report.tcl
estimate_parasitics -placement
report_top_stage 3_place "estimated parasitics, ideal clock"

write_db $::env(TOP_BUILD)/3_place.odb
write_def $::env(TOP_BUILD)/3_place.def
write_verilog $::env(TOP_BUILD)/3_place.v
