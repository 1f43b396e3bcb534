# Floorplan of the six-bank derivative's slice: flow/slice_floorplan.tcl
# with its own outline (SLICE_DIE), which the first full pass sized from the
# netlist with the spares counted, in place of release 1.0's frozen one.
set build $::env(SLICE_BUILD)
set flow_dir [file dirname [file normalize [info script]]]

# LIBRARIES AND NETLIST
foreach lef $::env(SLICE_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLICE_LIBS) {
  read_liberty $lib
}
read_verilog $build/1_synth.v
link_design map_slice
read_sdc $::env(SLICE_SDC)

source $flow_dir/scan_swap.tcl

# WRITE MASK TIES
# Synthesis ties every SRAM write mask bit to one TIEHI, and repair would give
# each of the 512 pins a tie of its own. Each SRAM gets one tie instead, on a
# net held whole by dont_touch, since a constant needs no buffering.
set block [ord::get_db_block]
set tie_loads {}
set old_ties {}
foreach inst [$block getInsts] {
  if {![string match TIEHI* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm H] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      dict lappend tie_loads [$load getName] $iterm
      dict set old_ties [$inst getName] $inst
    }
  }
  set tie_master [$inst getMaster]
}
dict for {sram iterms} $tie_loads {
  set net [odb::dbNet_create $block ${sram}_mask_one]
  set tie [odb::dbInst_create $block $tie_master ${sram}_mask_tie]
  [$tie findITerm H] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $net setDoNotTouch 1
}
dict for {name inst} $old_ties {
  set net [[$inst findITerm H] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "floorplan: [dict size $tie_loads] SRAM write masks on ties of their own"

# OUTLINE
# The core holds the scan netlist, an allowance for repair and the taps at
# the target utilization, with the SRAMs. It is a 2:1 rectangle unless the
# SRAM row needs more width, up to 2.2:1. The row sits flush east, and the
# west band takes what the channels leave.
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set core_margin 1.08
set min_west_band 10.0
set min_channel 14.0
set target_aspect 2.0
set max_aspect 2.2
set macro_halo 2.0
set tap_distance 25
set target_utilization $::env(SLICE_UTILIZATION)

# Placement repair grew the scan netlist by 6.4% in the first placed run,
# 0.9% of it tie cells that are now shared.
set repair_allowance 0.06

set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeregfile_128x64"} {
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set banks [llength $srams]
if {$banks == 0 || $banks % 2} {
  error "floorplan: $banks SRAMs found, the row needs pairs"
}
set pairs [expr {$banks / 2}]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set sram_area [expr {$banks * $sram_width * $sram_height}]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_width [expr {[$tap_master getWidth] / double($dbu)}]

# Every row has a tap each tap_distance and one at each end, so the taps'
# share of the core falls slightly as the core widens.
#
# OUTLINE OF THE DERIVATIVE
# SLICE_DIE is the fixed "WIDTH HEIGHT" in um, or "sized". Sized, the core
# is the 2:1 rectangle that the sizing below gives, with the spare clusters
# counted: their number follows from the row as flow/spares_b6.tcl places
# them (every band position north and south, two in the west band, and the
# channels' own), their area from the masters of the plain kinds with the
# two ties. Its width moves in sites and its height in pairs of rows. The
# report gives the sized width beside the fixed one either way.
source $flow_dir/spares_b6_plan.tcl
set spare_clusters [expr {2 * (2 + $pairs + ($pairs - 1)) + 2 + $channel_clusters * $pairs}]
set spare_cluster_area 0.0
foreach master_name {INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L
    NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L
    OAI22x1_ASAP7_75t_L XNOR2x2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "floorplan: no master $master_name for the spare estimate"
  }
  set spare_cluster_area [expr {$spare_cluster_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set spare_area [expr {$spare_clusters * $spare_cluster_area}]
set placed_area [expr {$cell_area * (1.0 + $repair_allowance) + $spare_area + $sram_area}]
set sized_width [expr {sqrt($target_aspect * $placed_area / $target_utilization)}]
for {set pass 0} {$pass < 3} {incr pass} {
  set tap_share [expr {$tap_width / $tap_distance + 2.0 * $tap_width / $sized_width}]
  set sized_area [expr {$placed_area / ($target_utilization - $tap_share)}]
  set sized_width [expr {sqrt($target_aspect * $sized_area)}]
}
if {$::env(SLICE_DIE) eq "sized"} {
  set core_width [expr {ceil($sized_width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_width / $target_aspect / (2.0 * $row_height)) * 2.0 * $row_height}]
  set die_width [expr {$core_width + 2.0 * $core_margin}]
  set die_height [expr {$core_height + 2.0 * $core_margin}]
} else {
  lassign $::env(SLICE_DIE) die_width die_height
  set core_width [expr {round(($die_width - 2.0 * $core_margin) / $site_width) * $site_width}]
  set core_height [expr {round(($die_height - 2.0 * $core_margin) / (2.0 * $row_height)) * 2.0 * $row_height}]
}
set tap_share [expr {$tap_width / $tap_distance + 2.0 * $tap_width / $core_width}]

set channel [expr {floor((($core_width - $min_west_band) / $pairs - 2.0 * $sram_width) / $site_width) * $site_width}]
if {$channel < $min_channel} {
  error "floorplan: the core leaves channels of [format %.3f $channel] um, below $min_channel"
}
set pair_pitch [expr {2.0 * $sram_width + $channel}]
if {$core_width / $core_height > $max_aspect + 0.01} {
  error "floorplan: the core of [format %.2f $core_width] x [format %.2f $core_height] um is beyond $max_aspect:1"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAM ROW
# Banks pair up west to east (0 and 1, 2 and 3 ...). In each pair the west
# SRAM is mirrored, so both pin edges face the channel between them, and the
# backs of neighbouring pairs abut. The last SRAM is flush with the east edge
# of the core, since a sliver of row there would get no tap.
set srams [lsort -dictionary [lmap inst $srams {$inst getName}]]
set core_east [expr {$core_margin + $core_width}]
set row_west [expr {$core_east - $pairs * $pair_pitch}]

# The row's top and bottom edges are put near lines of the global routing
# grid, which has 0.57 um cells from the die's origin on this outline. A cell
# that the edge cuts thinly offers the router a few tracks over the whole
# row, and the router's last overflow sat in such cells at the SRAM corners.
# The row moves in whole M4 pitches and stays within 0.3 um of the centre
# line.
set gcell_size 0.57
set centred_y [expr {round(($core_margin + ($core_height - $sram_height) / 2.0) / 0.048) * 0.048}]
set sram_y $centred_y
set best_sliver {}
for {set step -6} {$step <= 6} {incr step} {
  set y [expr {$centred_y + $step * 0.048}]
  if {abs($y + $sram_height / 2.0 - $core_margin - $core_height / 2.0) > 0.3} {
    continue
  }
  set sliver 0.0
  foreach edge [list $y [expr {$y + 0.024}] [expr {$y + $sram_height}] [expr {$y + 0.024 + $sram_height}]] {
    set inside [expr {fmod($edge, $gcell_size)}]
    set sliver [expr {$sliver + min($inside, $gcell_size - $inside)}]
  }
  if {$best_sliver eq {} || $sliver < $best_sliver - 1e-6} {
    set best_sliver $sliver
    set sram_y $y
  }
}

# The data pins lie in the lower half of the pin edge, so even pairs stand
# upside down (R180 and MX) and lean on the north band, and the odd pair on
# the south band. With three pairs one band takes two: release 1.0's choice,
# pair 0 upright, left 6 and up to 53 gcell edges at the reserve in the
# south band beside channel 0, and this one 1 (runs b6_slice_a to
# b6_slice_e). Pin centres sit 0.06 um above a multiple of the 0.144 um pin
# pitch, so a pair upside down is raised by half an M4 pitch to keep its
# pins on tracks.
set orientations {{MY R0} {R180 MX}}
set m4_pitch 0.048
for {set pair 0} {$pair < $pairs} {incr pair} {
  set west_x [expr {$row_west + $pair * $pair_pitch}]
  set east_x [expr {$west_x + $sram_width + $channel}]
  set pair_y [expr {$sram_y + (($pair + 1) % 2) * $m4_pitch / 2.0}]
  lassign [lindex $orientations [expr {($pair + 1) % 2}]] west_orient east_orient
  place_macro -macro_name [lindex $srams [expr {2 * $pair}]] -location [list $west_x $pair_y] -orientation $west_orient -exact
  place_macro -macro_name [lindex $srams [expr {2 * $pair + 1}]] -location [list $east_x $pair_y] -orientation $east_orient -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# SRAM PIN EDGE
# The SRAM leaves its outer 0.1 um of M4 open, between the ends of its signal
# pins (0.024 um deep) and of its supply pins (0.048 um). The router ran the
# shared write mask net along that strip, against the supply pins, so the
# strip is closed on M4 and the pins are reached from the channel alone.
set m4 [[ord::get_db_tech] findLayer M4]
set strip_start [expr {round(0.024 * $dbu)}]
set supply_start [expr {round(0.048 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    set edge [$box xMax]
    set inward -1
  } else {
    set edge [$box xMin]
    set inward 1
  }
  set strip_outer [expr {$edge + $inward * $strip_start}]
  set supply_end [expr {$edge + $inward * $supply_start}]
  odb::dbObstruction_create $block $m4 [expr {min($strip_outer, $supply_end)}] [$box yMin] \
    [expr {max($strip_outer, $supply_end)}] [$box yMax]
}

# TAPS
tapcell -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# PINS
# Every port is on the west edge on M4, north to south: op lane 0, result
# lane 0, partial sum, clock, reset and scan, result lane 1, op lane 1.
set groups {
  {op0_valid op0_kind op0_defer op0_bank op0_row op0_operand}
  {res0_valid res0_value}
  {psum_valid psum_value}
  {clk rst_n scan_en scan_in scan_out}
  {res1_valid res1_value}
  {op1_valid op1_kind op1_defer op1_bank op1_row op1_operand}
}
set bits_of_port {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name {} port
  dict lappend bits_of_port $port $name
}
set pins {}
foreach group $groups {
  foreach port $group {
    if {![dict exists $bits_of_port $port]} {
      error "floorplan: no port $port"
    }
    lappend pins {*}[lsort -dictionary -decreasing [dict get $bits_of_port $port]]
  }
}
if {[llength $pins] != [llength [$block getBTerms]]} {
  error "floorplan: [llength $pins] of [llength [$block getBTerms]] ports have a place in the pin order"
}

set pin_layer M4
set track 0.048
set pin_span [expr {$core_height - 2.0}]
set pin_pitch [expr {floor($pin_span / [llength $pins] / $track) * $track}]
set pin_y [expr {$core_margin + $core_height / 2.0 + ([llength $pins] - 1) * $pin_pitch / 2.0}]
foreach pin $pins {
  place_pin -pin_name $pin -layer $pin_layer -location [list 0.2 $pin_y] -pin_size {0.4 0.024} -force_to_die_boundary
  set pin_y [expr {$pin_y - $pin_pitch}]
}

# ROUTING LAYERS
set min_routing_layer M2
set max_routing_layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# POWER GRID
source $flow_dir/slice_pdn.tcl

# SRAM PIN EDGE ON M5
# M5 is closed over the pin column too, from the supply pin ends to 0.024 um
# outside the edge. The router had run M5 along the edge and dropped vias
# onto the pins, and a via's M4 pad, 0.023 um either side of its centre,
# reaches into the closed M4 strip and against the supply pin ends. A V4
# obstruction alone did not stop it. The obstruction is made after the grid,
# because pdngen cuts a strap that meets one, and the strap that crosses the
# pin column of bank 1 must stay whole as a supply pin.
set m5 [[ord::get_db_tech] findLayer M5]
set via_clearance [expr {round(0.024 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    set edge [$box xMax]
    set inward -1
  } else {
    set edge [$box xMin]
    set inward 1
  }
  set via_outer [expr {$edge - $inward * $via_clearance}]
  set supply_end [expr {$edge + $inward * $supply_start}]
  odb::dbObstruction_create $block $m5 [expr {min($via_outer, $supply_end)}] [$box yMin] \
    [expr {max($via_outer, $supply_end)}] [$box yMax]
}

# REPORT
set west_band [expr {$row_west - $core_margin}]
file mkdir $build/reports
set report [open $build/reports/2_floorplan.txt w]
puts $report "banks $banks"
puts $report "die [format %.3f $die_width] x [format %.3f $die_height] um"
puts $report "core [format %.3f $core_width] x [format %.3f $core_height] um, aspect [format %.2f [expr {$core_width / $core_height}]]"
puts $report "channel [format %.3f $channel] um"
puts $report "west band [format %.3f $west_band] um"
puts $report "scan netlist cell area [format %.1f $cell_area] um2"
puts $report "utilization estimate [format %.1f [expr {100.0 * ($placed_area / ($core_width * $core_height) + $tap_share)}]] %"
puts $report "spares [format %d $spare_clusters] clusters, [format %.1f $spare_area] um2"
puts $report "core the netlist would size [format %.2f $sized_width] um wide, [format %.2f [expr {$sized_width - $core_width}]] um from the core"
puts $report "die area [format %.1f [expr {$die_width * $die_height}]] um2, aspect [format %.3f [expr {$die_width / $die_height}]]"
puts $report "SRAM row [format %.3f [expr {$core_east - $row_west}]] um, bands [format %.3f [expr {$sram_y - $core_margin}]] um south and [format %.3f [expr {$core_margin + $core_height - $sram_y - $sram_height}]] um north"
puts $report "pin pitch [format %.3f $pin_pitch] um"
close $report

# The floorplan check holds the layout to these settings.
set settings [open $build/floorplan.settings w]
foreach name {target_utilization min_west_band min_channel channel max_aspect pin_layer
    min_routing_layer max_routing_layer} {
  puts $settings "$name [set $name]"
}
puts $settings "halo $macro_halo"

close $settings

write_db $build/2_floorplan.odb
