# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows, M5 straps carry the supply pins. The
# strap pitch puts at least two pairs of straps over every SRAM.
set strap_pitch 4.032
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The M5 straps cross the SRAMs and land on their M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# LANE BANDS
# Every east-west wire runs in the bands above and below the SRAM row, and
# at a junction of back-to-back SRAMs, which close M1 to M4 over 16.7 um,
# nowhere else. A rail to strap stack puts an M4 pad across two M4 tracks,
# and a strap pair has one every 0.27 um, which took a third of the M4 tracks
# at each strap and overflowed global routing there. The stacks in the bands
# are therefore thinned after pdngen. An M3 strap under each M5 strap joins
# the rails of a band through their V2 cuts, which stay on every rail and use
# no M4, so a strap keeps the stack of every fourth rail of its net,
# staggered from strap to strap. Over a junction the lanes crowd the half of
# the band next to the SRAMs and funnel in at its ends, so the stacks keep
# 8 um from the row and 2 um from the ends of the junction. Rails within the
# SRAM halo run in the channels and the west band only, have no M3 strap and
# keep their stack at every other strap pair, alternating from rail to rail.
# With every stack there, global routing overflowed 22 gcell edges at the
# channel corners.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rail_pitch [expr {round(0.27 * $dbu)}]
set pair_pitch [expr {round($strap_pitch * $dbu)}]
set stack_step 4
set junction_clearance [expr {round(8.0 * $dbu)}]
set junction_mouth [expr {round(2.0 * $dbu)}]
set m3_strap_width [expr {round(0.09 * $dbu)}]
set srams [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  list [[$inst getBBox] xMin] $inst
}]]
set row_bottom [tcl::mathfunc::min {*}[lmap sram $srams {[[lindex $sram 1] getBBox] yMin}]]
set row_top [tcl::mathfunc::max {*}[lmap sram $srams {[[lindex $sram 1] getBBox] yMax}]]
set junctions {}
for {set index 0} {$index + 1 < [llength $srams]} {incr index} {
  set west [[lindex $srams $index 1] getBBox]
  set east [[lindex $srams [expr {$index + 1}] 1] getBBox]
  if {[$west xMax] == [$east xMin]} {
    lappend junctions [list [$west xMin] [$east xMax]]
  }
}

# Strap centres and band edges
set strap_x {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        dict lappend strap_x $net [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set halo [expr {round(2.0 * $dbu)}]
set strap_half_width [expr {round(0.06 * $dbu)}]
set band_bottom [expr {$row_bottom - $halo + round(0.01 * $dbu)}]
set band_top [expr {$row_top + $halo - round(0.01 * $dbu)}]

# Stack shapes in the bands, grouped by net and place
set stacks {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M2"} {
          continue
        }
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$layer ni {M2 M3 M4} || ($y > $row_bottom && $y < $row_top)} {
        continue
      }
      dict lappend stacks [list $net $x $y] [list $layer [$box isVia] $box]
    }
  }
}

# Thinning
set removed 0
set template {}
set columns {}
dict for {place shapes} $stacks {
  lassign $place net x y
  set side [expr {$y < $row_bottom ? 1 : -1}]
  set pair [expr {int(double($x - [$core xMin]) / $pair_pitch)}]
  set rail [expr {round(double($y - [$core yMin]) / $rail_pitch) / 2}]
  set over_junction 0
  set at_mouth 0
  foreach junction $junctions {
    lassign $junction x1 x2
    if {$x > $x1 && $x < $x2} {
      set over_junction 1
      set at_mouth [expr {min($x - $x1, $x2 - $x) < $junction_mouth}]
    }
  }
  set strap {}
  foreach center [dict get $strap_x $net] {
    if {abs($x - $center) <= $strap_half_width} {
      set strap $center
    }
  }
  set in_band [expr {$y < $band_bottom || $y > $band_top}]
  set distance [expr {$side == 1 ? $row_bottom - $y : $y - $row_top}]
  if {$in_band} {
    set keep [expr {($rail + $pair) % $stack_step == 0 && (!$over_junction || ($distance >= $junction_clearance && !$at_mouth))}]
  } else {
    set keep [expr {($rail + $pair) % 2 == 0}]
  }
  foreach shape $shapes {
    lassign $shape layer is_via box
    if {$is_via && $layer eq "M2" && $strap ne {} && $in_band} {
      dict lappend columns [list $net $strap $side] $y
    } elseif {!$keep} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  if {$keep && $template eq {} && [llength $shapes] == 4} {
    set template [list $x $y [lmap shape [lsort -index 0 $shapes] {lindex $shape 2}]]
  }
}

# M3 STRAPS
# pdngen can leave out the cuts of a rail that touches an SRAM halo, as the
# last rail below the row does, so a band rail without a V2 cut under an M3
# strap gets one here.
set m2 [$tech findLayer M2]
set rails {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m2 && [$box getWireShapeType] eq "FOLLOWPIN"} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y < $band_bottom || $y > $band_top} {
          dict lappend rails $net [list $y [$box xMin] [$box xMax]]
        }
      }
    }
  }
}
set rail_via [lindex $template 2 0]
set added 0
dict for {column ys} $columns {
  lassign $column net x side
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set first [tcl::mathfunc::min {*}$ys]
  set last [tcl::mathfunc::max {*}$ys]
  foreach rail [dict get $rails $net] {
    lassign $rail y x1 x2
    if {$x > $x1 && $x < $x2 && [expr {$side == 1 ? $y < $row_bottom : $y > $row_top}] && $y ni $ys} {
      odb::dbSBox_create $swire [$rail_via getBlockVia] $x $y STRIPE
      set first [expr {min($first, $y)}]
      set last [expr {max($last, $y)}]
      incr added
    }
  }
  set half_pad [expr {round(0.014 * $dbu)}]
  odb::dbSBox_create $swire [$tech findLayer M3] [expr {$x - $m3_strap_width / 2}] \
    [expr {$first - $half_pad}] [expr {$x + $m3_strap_width / 2}] [expr {$last + $half_pad}] STRIPE
}

# RAIL ENDS AT SRAM BACKS
# Rows end at the halo, and where an SRAM turns its back to a row end the
# next strap pair lies inside the halo, so the last 3.5 um of each rail hung
# from one stack. These rails, and those beside the halo above and below the
# SRAM, are drawn on M2 to the strap of their net in the halo and get a stack
# there. No pin lies along a back edge.
set backs {}
foreach sram $srams {
  set inst [lindex $sram 1]
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    lappend backs [list [$box xMin] -1 [$box yMin] [$box yMax]]
  } else {
    lappend backs [list [$box xMax] 1 [$box yMin] [$box yMax]]
  }
}
lassign $template template_x template_y template_shapes
set half_rail [expr {round(0.009 * $dbu)}]
set m2_pad [expr {round(0.05 * $dbu)}]
set extended 0
foreach net {VDD VSS} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set followpins [concat {*}[lmap each [[$block findNet $net] getSWires] {$each getWires}]]
  foreach box $followpins {
    if {[$box isVia] || [$box getTechLayer] ne $m2 || [$box getWireShapeType] ne "FOLLOWPIN"} {
      continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach back $backs {
      lassign $back edge facing y1 y2
      if {$y < $y1 - $halo || $y > $y2 + $halo} {
        continue
      }
      set rail_end [expr {$facing == -1 ? [$box xMax] : [$box xMin]}]
      set gap [expr {$facing * ($rail_end - $edge)}]
      if {$gap <= 0 || $gap > $halo + $rail_pitch} {
        continue
      }
      set x {}
      foreach target [dict get $strap_x $net] {
        set reach [expr {$facing * ($rail_end - $target)}]
        if {$reach > 0 && $facing * ($target - $edge) > $halo / 2 && ($x eq {} || $reach < $facing * ($rail_end - $x))} {
          set x $target
        }
      }
      if {$x eq {}} {
        continue
      }
      odb::dbSBox_create $swire $m2 [expr {min($rail_end, $x - $m2_pad)}] [expr {$y - $half_rail}] \
        [expr {max($rail_end, $x + $m2_pad)}] [expr {$y + $half_rail}] FOLLOWPIN
      foreach shape $template_shapes {
        set dx [expr {$x - $template_x}]
        set dy [expr {$y - $template_y}]
        if {[$shape isVia]} {
          set via [$shape getBlockVia]
          if {$via eq "NULL"} {
            set via [$shape getTechVia]
          }
          lassign [$shape getViaXY] via_x via_y
          odb::dbSBox_create $swire $via [expr {$via_x + $dx}] [expr {$via_y + $dy}] STRIPE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [expr {[$shape xMin] + $dx}] [expr {[$shape yMin] + $dy}] \
            [expr {[$shape xMax] + $dx}] [expr {[$shape yMax] + $dy}] [$shape getWireShapeType]
        }
      }
      incr extended
    }
  }
}
puts "power grid: $removed stack shapes removed in the lane bands, [dict size $columns] M3 straps, $added cuts added under them, $extended rails extended at SRAM backs"
