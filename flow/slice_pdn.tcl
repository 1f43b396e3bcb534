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
# are therefore thinned after pdngen:
#  - over a junction, each strap keeps only its stack on the outermost rail,
#    which ties it to the rails, and the rails are fed from the straps on
#    either side of the junction;
#  - elsewhere in the bands, each rail keeps its stack at every other strap
#    pair, alternating from rail to rail, so a rail is fed every 8.064 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rail_pitch [expr {round(0.27 * $dbu)}]
set pair_pitch [expr {round($strap_pitch * $dbu)}]
set srams [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  list [[$inst getBBox] xMin] [$inst getBBox]
}]]
set row_bottom [tcl::mathfunc::min {*}[lmap sram $srams {[lindex $sram 1] yMin}]]
set row_top [tcl::mathfunc::max {*}[lmap sram $srams {[lindex $sram 1] yMax}]]
set junctions {}
for {set index 0} {$index + 1 < [llength $srams]} {incr index} {
  set west [lindex $srams $index 1]
  set east [lindex $srams [expr {$index + 1}] 1]
  if {[$west xMax] == [$east xMin]} {
    lappend junctions [list [$west xMin] [$east xMax]]
  }
}

# Stack shapes in the bands: vias from M2 up, and pads on M3 and M4.
set shapes {}
set outermost {}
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
      set side [expr {$y < $row_bottom ? 1 : -1}]
      set junction -1
      for {set index 0} {$index < [llength $junctions]} {incr index} {
        lassign [lindex $junctions $index] x1 x2
        if {$x > $x1 && $x < $x2} {
          set junction $index
        }
      }
      lappend shapes [list $junction $side $net $x $y $box]
      if {$junction >= 0} {
        set key [list $junction $side $net]
        if {![dict exists $outermost $key] || $side * $y < $side * [dict get $outermost $key]} {
          dict set outermost $key $y
        }
      }
    }
  }
}

set removed 0
foreach shape $shapes {
  lassign $shape junction side net x y box
  if {$junction >= 0} {
    set keep [expr {$y == [dict get $outermost [list $junction $side $net]]}]
  } else {
    set rail [expr {round(double($y - [$core yMin]) / $rail_pitch) / 2}]
    set pair [expr {int(double($x - [$core xMin]) / $pair_pitch)}]
    set keep [expr {($rail + $pair) % 2 == 0}]
  }
  if {!$keep} {
    odb::dbSBox_destroy $box
    incr removed
  }
}
puts "power grid: $removed shapes of rail to strap stacks removed in the lane bands"
