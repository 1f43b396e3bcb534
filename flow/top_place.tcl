define_corners slow fast
foreach lib $::env(TOP_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_LIBS_FF) {
  read_liberty -corner fast $lib
}
read_db $::env(TOP_BUILD)/2_2_pdn.odb
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/top_margins.tcl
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
# Each pair's chains leave its east slice behind the slice's weak output and
# run up the spine to the scan outputs at the north edge, up to 300 um away.
# Repair alone left gaps of up to 200 um on these nets and missed the
# functional output budget, so they get evenly spaced repeaters first.
set repeater_cell BUFx12f_ASAP7_75t_L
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
# Repair would otherwise take them out or move them, as it times one large
# buffer on the whole wire as faster, so they are legalized and then held in
# place.
detailed_placement
set_dont_touch [get_cells scan_repeater_*]
foreach inst [$block getInsts] {
  if {[string match scan_repeater_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
puts "scan output repeaters: $repeaters"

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
