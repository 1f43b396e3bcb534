# SPARE CELLS
# Puts the spare clusters of the base (the architecture's section "Release
# 1.3: spare cells in the 1.3 GHz grade") into a floorplan before the
# design's placement, and writes the plan that the spare report checks.
#
# SPARE_LEVEL     slice or top
# SPARE_DB_IN     the floorplan database (slice: after the power grid; top:
#                 after its power grid)
# SPARE_DB_OUT    where the database with spares goes
# SPARE_PLAN      the plan: one line per cluster and per spare cell
#
# A cluster is a group of spare cells with its own tie-low and tie-high
# cells. Every logic input is tied: the NAND2 inputs high, all others low,
# so that each tie has loads. The spare flip-flop has CLK on clk, SE on the
# scan enable, D tied low, and SI and QN left for the scan stitching, which
# puts every SDFH on the chain of its place. All other outputs stay open.
# Every spare is LOCKED (FIXED in DEF); all but the flip-flops are dont_touch, and so are the
# tie nets. The flip-flops stay free of dont_touch so that the clock tree
# builder takes them as sinks.
set level $::env(SPARE_LEVEL)
read_db $::env(SPARE_DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# KINDS
# name, master, input pins, tie of the inputs
set plain_kinds {
  inv0 INVx2_ASAP7_75t_L
  inv1 INVx2_ASAP7_75t_L
  inv2 INVx2_ASAP7_75t_L
  inv3 INVx2_ASAP7_75t_L
  nand0 NAND2x1_ASAP7_75t_L
  nand1 NAND2x1_ASAP7_75t_L
  nor0 NOR2x1_ASAP7_75t_L
  nor1 NOR2x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  xnor XNOR2x2_ASAP7_75t_L
  buf0 BUFx2_ASAP7_75t_L
  buf1 BUFx4_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
# Control clusters add the complex kinds and SLVT copies (Design review,
# DR-21).
set control_kinds [concat $plain_kinds {
  ao21 AO21x1_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
  ao32 AO32x1_ASAP7_75t_L
  oa21 OA21x2_ASAP7_75t_L
  inv_sl0 INVx2_ASAP7_75t_SL
  inv_sl1 INVx2_ASAP7_75t_SL
  inv_sl2 INVx2_ASAP7_75t_SL
  inv_sl3 INVx2_ASAP7_75t_SL
  nand_sl0 NAND2x1_ASAP7_75t_SL
  nand_sl1 NAND2x1_ASAP7_75t_SL
  ao22_sl AO22x1_ASAP7_75t_SL
}]
set tie_low_master TIELOx1_ASAP7_75t_L
set tie_high_master TIEHIx1_ASAP7_75t_L

proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# KEEP-OUTS
# Boxes in um that no spare may touch: macros with their halo, regions, and
# the boxes that the level adds.
set keep_outs {}
proc keep_out {x1 y1 x2 y2} {
  lappend ::keep_outs [list $x1 $y1 $x2 $y2]
}
set macro_halo 2.0
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]]
    keep_out [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
      [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    keep_out [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  keep_out [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# OCCUPANCY
# Each row's taken spans in sites, from every placed cell.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row]
}
set taken {}
proc take {row_key x1 x2} {
  dict lappend ::taken $row_key [list $x1 $x2]
}
proc row_key {row} {
  set box [$row getBBox]
  return "[$box xMin],[$box yMin]"
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach item $rows {
    lassign $item x1 y1 x2 y2 row
    if {[$box yMin] < $y2 && [$box yMax] > $y1 && [$box xMin] < $x2 && [$box xMax] > $x1} {
      take [row_key $row] [$box xMin] [$box xMax]
    }
  }
}
set row_height [[[lindex $rows 0 4] getSite] getHeight]
set row_y0 [tcl::mathfunc::min {*}[lmap item $rows {lindex $item 1}]]
set rows_by_index {}
foreach item $rows {
  dict lappend rows_by_index [expr {([lindex $item 1] - $row_y0) / $row_height}] $item
}

# The supply straps' via stacks down to the M2 rails block cells with M2
# shapes (the SDFH), which the placement check refuses, so every strap and
# via between M3 and M5 counts as taken in the rows that it crosses.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[string match -nocase via1* [$via getName]]} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ni {M3 M4}} {
        continue
      }
      set first [expr {max(0, ([$box yMin] - $row_y0) / $row_height)}]
      set last [expr {([$box yMax] - 1 - $row_y0) / $row_height}]
      for {set index $first} {$index <= $last} {incr index} {
        if {![dict exists $rows_by_index $index]} {
          continue
        }
        foreach item [dict get $rows_by_index $index] {
          lassign $item x1 y1 x2 y2 row
          if {[$box xMin] < $x2 && [$box xMax] > $x1} {
            take [row_key $row] [$box xMin] [$box xMax]
          }
        }
      }
    }
  }
}

proc free_at {row x width} {
  set box [$row getBBox]
  if {$x < [$box xMin] || $x + $width > [$box xMax]} {
    return 0
  }
  if {[dict exists $::taken [row_key $row]]} {
    foreach span [dict get $::taken [row_key $row]] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        return 0
      }
    }
  }
  set ux1 [um $x]
  set ux2 [um [expr {$x + $width}]]
  set uy1 [um [$box yMin]]
  set uy2 [um [$box yMax]]
  foreach k $::keep_outs {
    if {$ux1 < [lindex $k 2] && $ux2 > [lindex $k 0] && $uy1 < [lindex $k 3] && $uy2 > [lindex $k 1]} {
      return 0
    }
  }
  return 1
}

# Finds the free site nearest (cx, cy) in um for a cell of the master, and
# places the cell there. Rows are tried by distance from cy, sites by
# distance from cx; the first free position of least Manhattan distance
# wins. A site is kept free on each side, so that the cells of the design
# can still reach the spares' neighbours' pins.
proc place_near {inst cx cy} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set best {}
  set by_distance [lsort -real -index 0 [lmap item $::rows {
    list [expr {abs([um [lindex $item 1]] - $cy)}] {*}$item
  }]]
  foreach item $by_distance {
    lassign $item dy x1 y1 x2 y2 row
    if {$best ne {} && $dy >= [lindex $best 0]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set gap $site
    set start [expr {$x1 + round((([dbu $cx] - $width / 2) - $x1) / double($site)) * $site}]
    for {set step 0} {$step < 4000} {incr step} {
      set found {}
      foreach sign {1 -1} {
        set x [expr {$start + $sign * $step * $site}]
        if {[free_at $row [expr {$x - $gap}] [expr {$width + 2 * $gap}]]} {
          set found $x
          break
        }
      }
      set dx [expr {$step * $site / double($::dbu)}]
      if {$best ne {} && $dx + $dy >= [lindex $best 0]} {
        break
      }
      if {$found ne {}} {
        set best [list [expr {$dx + $dy}] $row $found]
        break
      }
    }
  }
  if {$best eq {}} {
    error "spares: no free site for [$inst getName] near $cx $cy"
  }
  lassign $best distance row x
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus LOCKED
  take [row_key $row] $x [expr {$x + $width}]
}

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "spares: no net $name"
  }
  return $net
}

# Makes one cluster named spare_<region><index> at (cx, cy) um.
set plan {}
set cluster_count 0
proc cluster {region index kinds cx cy} {
  global block db plan tie_low_master tie_high_master
  set name [format "spare_%s%02d" $region $index]
  set low [odb::dbNet_create $block ${name}_lo]
  set high [odb::dbNet_create $block ${name}_hi]
  set cells {}
  set tie_low [odb::dbInst_create $block [$db findMaster $tie_low_master] ${name}_tielo]
  [$tie_low findITerm L] connect $low
  set tie_high [odb::dbInst_create $block [$db findMaster $tie_high_master] ${name}_tiehi]
  [$tie_high findITerm H] connect $high
  lappend cells $tie_low $tie_high
  foreach {kind master_name} $kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      set iterm [$inst findITerm $pin]
      if {$kind eq "flop"} {
        switch $pin {
          CLK {$iterm connect [net_of clk]}
          SE {$iterm connect [net_of scan_en]}
          D {$iterm connect $low}
          SI {}
          default {error "spares: flop pin $pin"}
        }
      } elseif {[string match nand* $kind]} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    lappend cells $inst
  }
  # Widest cells first, so that the flop takes the middle.
  set order [lsort -command {apply {{a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
  }}} $cells]
  foreach inst $order {
    place_near $inst $cx $cy
  }
  foreach inst $cells {
    set box [$inst getBBox]
    lappend plan [list cell [$inst getName] [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] \
      [$inst getOrient] $name $region]
    if {![string match *_flop [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  lappend plan [list cluster $name [expr {[llength $kinds] / 2 > 14 ? "control" : "plain"}] [format %.3f $cx] [format %.3f $cy] \
    [llength $cells] $region]
  incr ::cluster_count
}

# PLAN OF THE LEVEL
set core [$block getCoreArea]
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]

if {$level eq "slice"} {
  # The SRAM row stands between a north and a south band, with the west band
  # beside it and a channel between the two SRAMs of each pair. Clusters sit
  # at the middle of each band: over every channel and every junction of two
  # pairs, at both ends, and once in the west band; each channel has one at
  # mid-height. The channels' mouth blockages are made at placement (flow of
  # the grade), so their eight boxes are kept out here, with the halos
  # (Design review, DR-24).
  set srams [lsort -real -index 0 $blocks]
  set row_y1 [tcl::mathfunc::min {*}[lmap s $srams {lindex $s 1}]]
  set row_y2 [tcl::mathfunc::max {*}[lmap s $srams {lindex $s 3}]]
  set mouth_width 2.0
  set mouth_depth 3.0
  set channels {}
  set junctions {}
  for {set i 0} {$i + 1 < [llength $srams]} {incr i 2} {
    set west [lindex $srams $i]
    set east [lindex $srams [expr {$i + 1}]]
    set top [expr {max([lindex $west 3], [lindex $east 3])}]
    foreach corner_x [list [lindex $west 2] [lindex $east 0]] {
      keep_out [expr {$corner_x - $mouth_width}] $top [expr {$corner_x + $mouth_width}] [expr {$top + $mouth_depth}]
    }
    lappend channels [expr {([lindex $west 2] + [lindex $east 0]) / 2.0}]
    if {$i + 2 < [llength $srams]} {
      lappend junctions [lindex $east 2]
    }
  }
  # Band clusters stand 5 um from the die's edge rather than mid-band, so
  # that the rows next to the SRAM row stay free for the lanes that turn out
  # of the channels: at mid-band, 8 gcell edges at channel 2's south mouth
  # went to the reserve (run spare_slice_a).
  set north_y [expr {$core_y2 - 5.0}]
  set south_y [expr {$core_y1 + 5.0}]
  set west_x2 [expr {[lindex $srams 0 0] - $macro_halo}]
  set band_x [lsort -real [concat [expr {$core_x1 + 7.0}] $channels $junctions [expr {$core_x2 - 3.5}]]]
  set index 0
  foreach x $band_x {
    cluster north $index $plain_kinds $x $north_y
    incr index
  }
  set index 0
  foreach x $band_x {
    cluster south $index $plain_kinds $x $south_y
    incr index
  }
  # The west band holds the port buffers along the die's edge, and the
  # band clusters now stand by the die's edge too, so the west band gets a
  # cluster at a quarter and at three quarters of the SRAM row's height.
  set west_x [expr {($core_x1 + $west_x2) / 2.0 + 1.0}]
  set quarter [expr {($row_y2 - $row_y1) / 4.0}]
  cluster west 0 $plain_kinds $west_x [expr {$row_y1 + $quarter}]
  cluster west 1 $plain_kinds $west_x [expr {$row_y2 - $quarter}]
  set mid_y [expr {($row_y1 + $row_y2) / 2.0}]
  set index 0
  foreach x $channels {
    cluster chan $index $plain_kinds $x $mid_y
    incr index
  }
} elseif {$level eq "top"} {
  # The north band above the slices holds the engine's own logic; the spine
  # between the slice columns holds the pair stations in regions of their
  # own, with the repeater lane east of them. Two rows of clusters run along
  # the north band; over the index units, issue unit, descriptor table and
  # response merges they are control clusters at half the spacing (Design
  # review, DR-21). The spine has a cluster every 20 um in the repeater lane,
  # and these are control clusters as well, since the issue unit's lane
  # registers and the response merges stand beside every station. Clusters
  # keep out of every region.
  set slice_top [tcl::mathfunc::max {*}[lmap s $blocks {lindex $s 3}]]
  set band_rows [list [expr {$slice_top + 10.0}] [expr {$core_y2 - 10.0}]]
  set control_x1 60.0
  set control_x2 200.0
  set count 11
  set pitch [expr {($core_x2 - $core_x1) / $count}]
  set band_x {}
  for {set i 0} {$i < $count} {incr i} {
    lappend band_x [expr {$core_x1 + $pitch * ($i + 0.5)}]
  }
  set plain_index 0
  set control_index 0
  foreach y $band_rows {
    foreach x $band_x {
      if {$x >= $control_x1 && $x <= $control_x2} {
        foreach cx [list $x [expr {$x + $pitch / 2.0}]] {
          if {$cx > $control_x2} {
            continue
          }
          # A control cluster that would fall into a region moves north of it.
          set cy $y
          foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
              if {$cx >= [um [$box xMin]] - 3.0 && $cx <= [um [$box xMax]] + 3.0 && \
                  $cy >= [um [$box yMin]] - 2.0 && $cy <= [um [$box yMax]] + 2.0} {
                set cy [expr {[um [$box yMax]] + 2.5}]
              }
            }
          }
          cluster ctrl $control_index $control_kinds $cx $cy
          incr control_index
        }
      } else {
        cluster north $plain_index $plain_kinds $x $y
        incr plain_index
      }
    }
  }
  set station [lindex [[$block findRegion pair0_station] getBoundaries] 0]
  source [file dirname [file normalize [info script]]]/top_settings.tcl
  set lane_x [expr {[um [$station xMax]] + $repeater_lane / 2.0}]
  set index 0
  for {set y 10.0} {$y < $slice_top} {set y [expr {$y + 20.0}]} {
    cluster spine $index $control_kinds $lane_x $y
    incr index
  }
} else {
  error "spares: SPARE_LEVEL is $level"
}

# SUPPLY
# The power grid came before the spares, so its connections are made again,
# and every spare's supply pins must then be on the supply nets.
global_connect
foreach item $plan {
  if {[lindex $item 0] ne "cell"} {
    continue
  }
  foreach iterm [[$block findInst [lindex $item 1]] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "spares: [lindex $item 1]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

# PLAN
set file [open $::env(SPARE_PLAN) w]
puts $file "# Spare plan of the $level, written by flow/spares.tcl: one line per cluster"
puts $file "# (cluster NAME KIND CX CY CELLS REGION) and per spare cell"
puts $file "# (cell NAME MASTER X Y ORIENT CLUSTER REGION), places in um."
foreach item $plan {
  puts $file [join $item " "]
}
close $file
set cells [llength [lsearch -all -index 0 $plan cell]]
puts "spares: $cluster_count clusters, $cells cells"
write_db $::env(SPARE_DB_OUT)
