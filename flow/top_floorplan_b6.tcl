# Floorplan of the six-bank derivative's top: flow/top_floorplan.tcl with
# the north edge's port regions derived from the port counts and the pin
# pitch (Design review, DR-29).
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_BUILD)/1_synth.v
link_design map_engine
read_sdc $::env(TOP_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $::env(TOP_BUILD)/reports

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# SLICE OUTLINE AND SITE
set slice_master [$db findMaster map_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getClass] eq "CORE"} {
      set site $candidate
    }
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# DIE
# Slices move in steps of 0.432 um across (sites and M5 tracks agree) and
# 0.048 um up, so their M4 pins land on the top's M4 tracks.
set x_step [expr {8 * $site_width}]
set y_step 0.048
set side_margin 1.0
set south_margin 2.0
set spine_target 18.0
set north_band_target 40.0
set aspect_target 1.1            ;# height over width
set max_pair_gap 12.0            ;# plain channel between pairs
set min_pair_gap 1.0

set west_x [snap_up $side_margin $x_step]
set east_x [snap_up [expr {$west_x + $slice_width + $spine_target}] $x_step]
set spine_west [expr {$west_x + $slice_width}]
set spine_east $east_x
set die_width [snap_up [expr {$east_x + $slice_width + $side_margin}] $site_width]

# The width is fixed by the two columns and the spine, so the plain channels
# take up whatever height the aspect target leaves.
set pair3_y [snap_up $south_margin $y_step]
set stack_height [expr {$pair3_y + 4 * $slice_height + $north_band_target}]
set pair_gap [expr {($aspect_target * $die_width - $stack_height) / 3}]
set pair_gap [expr {min($max_pair_gap, max($min_pair_gap, $pair_gap))}]
set pair_pitch [snap_up [expr {$slice_height + $pair_gap}] $y_step]
if {$pair_pitch - $slice_height > $max_pair_gap} {
  set pair_pitch [expr {$pair_pitch - $y_step}]
}
set north_band_y [expr {$pair3_y + 3 * $pair_pitch + $slice_height}]
set die_height [snap_up [expr {$north_band_y + $north_band_target}] $row_height]

# The core stops two rows short of the north edge, so the M5 straps end
# there and leave the ports' vias on the edge room.
set north_keepout [expr {2 * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width [expr {$die_height - $north_keepout}]] -site [$site getName]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SLICES
# Pair 0 is the northmost. The west column is mirrored so both columns face the spine.
for {set pair 0} {$pair < 4} {incr pair} {
  set y [expr {$pair3_y + (3 - $pair) * $pair_pitch}]
  place_macro -macro_name u_slice_l$pair -location [list $west_x $y] -orientation MY -exact
  place_macro -macro_name u_slice_r$pair -location [list $east_x $y] -orientation R0 -exact
  set pair_y($pair) $y
}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $slice_master} {
    $inst setPlacementStatus FIRM
  }
}

# SLICE ROUTING BLOCKAGES
# Only M6 and M7 may cross a slice. Layers that the abstract already
# obstructs are left alone; others get a blockage clear of the pin edge.
set obstructed {}
foreach box [$slice_master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
set pin_clearance 0.6
foreach layer_name {M1 M2 M3 M4 M5} {
  if {$layer_name in $obstructed} {
    continue
  }
  set layer [[$db getTech] findLayer $layer_name]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $slice_master} {
      continue
    }
    set bbox [$inst getBBox]
    set x1 [$bbox xMin]
    set x2 [$bbox xMax]
    if {[$inst getOrient] eq "MY"} {
      set x2 [expr {$x2 - [to_dbu $pin_clearance]}]
    } else {
      set x1 [expr {$x1 + [to_dbu $pin_clearance]}]
    }
    odb::dbObstruction_create $block $layer $x1 [$bbox yMin] $x2 [$bbox yMax]
  }
}

# TAPS
# The halos remove every row beside the slices, in the plain channels and in
# the side and south margins, which are too narrow for taps. The top uses the
# slice's own tap cell. Sign-off's well check knows a tap only by the masters
# that the top itself places, so with any other tap cell every n-well inside
# the merged slices reads as untied.
set tap_master TAPCELL_ASAP7_75t_R
if {[$db findMaster $tap_master] eq "NULL"} {
  error "no tap cell $tap_master"
}
set halo_x [expr {$west_x + 0.1}]
set halo_y [expr {($pair_pitch - $slice_height) / 2 + 0.5}]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# SCAN SWAP
source [file dirname [info script]]/scan_swap.tcl

# REGIONS
# Cells are found by the name of their unit. The database escapes the brackets
# of flattened names, so they are compared without.
proc fill_region {name box prefix} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {to_dbu $value}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    if {[string equal -length [string length $prefix] $prefix $inst_name]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "region $name: no cells under $prefix"
  }
  puts "region $name: $members cells"
}

# Each pair station is held in the spine beside its own pair, where it meets
# both slices' pins. The legalizer keeps every other cell out of a region,
# whatever its type, so the east side of the spine stays free as a lane for
# the trunk and scan repeaters over the whole height.
source [file dirname [info script]]/top_settings.tcl
set spine_x1 [expr {$spine_west + $halo_x}]
set spine_x2 [expr {$spine_east - $halo_x - $repeater_lane}]
for {set pair 0} {$pair < 4} {incr pair} {
  fill_region pair${pair}_station \
    [list $spine_x1 $pair_y($pair) $spine_x2 [expr {$pair_y($pair) + $slice_height}]] \
    "g_pair\[$pair\].u_station."
}

# Tree levels 2 and 3 sit in the north band above the spine head, where the
# pair sums arrive and the response merges read the total.
set north_rows [expr {$north_band_y + $halo_y}]
fill_region sum_tree [list [expr {$spine_west - 20}] $north_rows [expr {$spine_east + 20}] \
  [expr {$north_rows + 15}]] u_sum_tree.

# PORTS
# Port 0 on the west half and port 1 on the east half, responses nearer the
# center, where the merges sit; clock, reset and scan in the middle.
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary -decreasing $names]
}

set center [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $center $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$center + 1.5}] $die_height] -force_to_die_boundary

set request0 [concat req0_valid req0_ready [port_names req0_data*]]
set response0 [concat rsp0_valid [port_names rsp0_data*]]
set request1 [concat req1_valid req1_ready [port_names req1_data*]]
set response1 [concat rsp1_valid [port_names rsp1_data*]]
set scan_inputs [concat scan_en [port_names scan_in*]]
set scan_outputs [port_names scan_out*]

# The regions follow from the port counts and the pin pitch (Design review,
# DR-29): release 1.0's split at a quarter of the width leaves a request
# group 97 slots for its 98 pins once the top is narrower than 261.5 um.
# Each half, from its corner avoidance to the gap around the centre, holds
# its request group and then its response group, each at its pin count's
# span, with the space left shared between them. Release 1.0's pitch of
# 0.576 um stands where it fits, else 0.48 um (ten M5 tracks).
set half_gap 15.0
set corner 5.0
set group_gap 4.0
proc span {pins pitch} {
  return [expr {([llength $pins] - 1) * $pitch}]
}
set pin_pitch {}
foreach pitch {0.576 0.48} {
  set room [expr {$center - $half_gap - $corner - $group_gap}]
  set need [expr {max([span $request0 $pitch] + [span $response0 $pitch], \
    [span $request1 $pitch] + [span $response1 $pitch])}]
  if {$need <= $room} {
    set pin_pitch $pitch
    break
  }
}
if {$pin_pitch eq {}} {
  error "floorplan: the north edge has no room for the port groups at 0.48 um"
}
set share [expr {($room - $need) / 2.0}]
set west_split [expr {$corner + [span $request0 $pin_pitch] + $share + $group_gap / 2.0}]
set east_split [expr {$die_width - $corner - [span $request1 $pin_pitch] - $share - $group_gap / 2.0}]
set_io_pin_constraint -pin_names $request0 -region top:$corner-[expr {$west_split - $group_gap / 2.0}] -group -order
set_io_pin_constraint -pin_names $response0 -region top:[expr {$west_split + $group_gap / 2.0}]-[expr {$center - $half_gap}] -group -order
set_io_pin_constraint -pin_names $response1 -region top:[expr {$center + $half_gap}]-[expr {$east_split - $group_gap / 2.0}] -group -order
set_io_pin_constraint -pin_names $request1 -region top:[expr {$east_split + $group_gap / 2.0}]-[expr {$die_width - $corner}] -group -order
set_io_pin_constraint -pin_names $scan_inputs -region top:[expr {$center - 14}]-[expr {$center - 1}] -group -order
set_io_pin_constraint -pin_names $scan_outputs -region top:[expr {$center + 3}]-[expr {$center + 15}] -group -order

place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_pitch -corner_avoidance $corner \
  -exclude left:* -exclude right:* -exclude bottom:*

# REPORT
set report [open $::env(TOP_BUILD)/reports/2_1_floorplan.txt w]
puts $report [format "die %.3f x %.3f um" $die_width $die_height]
puts $report [format "slice %.3f x %.3f um" $slice_width $slice_height]
puts $report [format "spine channel %.3f um, plain channel %.3f um, north band %.3f um" \
  [expr {$spine_east - $spine_west}] [expr {$pair_pitch - $slice_height}] [expr {$die_height - $north_band_y}]]
puts $report [format "die area %.1f um2, aspect %.3f (height over width)" [expr {$die_width * $die_height}] [expr {$die_height / $die_width}]]
puts $report [format "pin pitch %.3f um; request 0 %.3f to %.3f um, response 0 to %.3f, response 1 from %.3f, request 1 %.3f to %.3f" \
  $pin_pitch $corner [expr {$west_split - $group_gap / 2.0}] [expr {$center - $half_gap}] [expr {$center + $half_gap}] \
  [expr {$east_split + $group_gap / 2.0}] [expr {$die_width - $corner}]]
for {set pair 0} {$pair < 4} {incr pair} {
  puts $report [format "pair %d at y %.3f, west x %.3f (MY), east x %.3f (R0)" $pair $pair_y($pair) $west_x $east_x]
}
close $report

# SETTINGS FOR THE FLOORPLAN CHECK
set settings [open $::env(TOP_BUILD)/floorplan.settings w]
lassign [split $signal_layers -] min_signal_layer max_signal_layer
foreach {name value} [list aspect_target $aspect_target max_pair_gap $max_pair_gap spine_target $spine_target \
    north_band_target $north_band_target min_signal_layer $min_signal_layer max_signal_layer $max_signal_layer \
    supply_top_layer $supply_top_layer] {
  puts $settings "$name $value"
}
close $settings

write_db $::env(TOP_BUILD)/2_1_floorplan.odb
