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

# OUTLINE
# The core is a 2:1 rectangle sized for the target utilization, unless the
# SRAM row needs more width: the west band and the channels have minimums.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set core_margin 1.08
set west_band 30.0
set min_channel 14.0
set halo 2.0
set target_utilization $::env(SLICE_UTILIZATION)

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

# Taps take about one site in every 25 um of row.
set tap_allowance [expr {$cell_area * 0.005}]
set core_area [expr {($cell_area + $tap_allowance + $sram_area) / $target_utilization}]
set core_width [expr {sqrt(2.0 * $core_area)}]
set pair_pitch [expr {($core_width - $west_band) / $pairs}]
set channel [expr {$pair_pitch - 2.0 * $sram_width}]
if {$channel < $min_channel} {
  puts "floorplan: the target utilization leaves a channel of [format %.2f $channel] um, so the SRAM row sets the width"
  set channel [expr {ceil($min_channel / $site_width) * $site_width}]
} else {
  set channel [expr {floor($channel / $site_width) * $site_width}]
}
set pair_pitch [expr {2.0 * $sram_width + $channel}]
set core_width [expr {ceil(($west_band + $pairs * $pair_pitch) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / 2.0 / (2.0 * $row_height)) * 2.0 * $row_height}]

set die_width [expr {$core_width + 2.0 * $core_margin}]
set die_height [expr {$core_height + 2.0 * $core_margin}]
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
set sram_y [expr {round(($core_margin + ($core_height - $sram_height) / 2.0) / 0.048) * 0.048}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set west_x [expr {$row_west + $pair * $pair_pitch}]
  set east_x [expr {$west_x + $sram_width + $channel}]
  place_macro -macro_name [lindex $srams [expr {2 * $pair}]] -location [list $west_x $sram_y] -orientation MY -exact
  place_macro -macro_name [lindex $srams [expr {2 * $pair + 1}]] -location [list $east_x $sram_y] -orientation R0 -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# TAPS
tapcell -distance 25 -halo_width_x $halo -halo_width_y $halo \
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

# REPORT
file mkdir $build/reports
set report [open $build/reports/2_floorplan.txt w]
puts $report "banks $banks"
puts $report "core [format %.3f $core_width] x [format %.3f $core_height] um"
puts $report "channel [format %.3f $channel] um"
puts $report "west band [format %.3f [expr {$row_west - $core_margin}]] um"
puts $report "cell area before placement [format %.1f $cell_area] um2"
puts $report "utilization estimate [format %.1f [expr {100.0 * ($cell_area + $tap_allowance + $sram_area) / ($core_width * $core_height)}]] %"
puts $report "pin pitch [format %.3f $pin_pitch] um"
close $report

# The floorplan check holds the layout to these settings.
set settings [open $build/floorplan.settings w]
foreach name {target_utilization west_band min_channel channel halo pin_layer min_routing_layer max_routing_layer} {
  puts $settings "$name [set $name]"
}
close $settings

write_db $build/2_floorplan.odb
