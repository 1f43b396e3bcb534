read_db $::env(TOP_BUILD)/2_1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5 straps serve the top's own rows. The M8 and M9 mesh covers the
# whole die and is fed at the bumps; M6 and M7 carry no straps.
# The top rows lie up to 9 um past the last VDD strap on M8 and draw their
# current along M5, so the M5 straps stand 5.4 um apart (run top_pdn_vias).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M8 -width 1.2 -spacing 4.2 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.4

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The stock via arrays break the V6 and V7 spacing rules in the stack and the
# M8 to M9 wire rules, so the cut pitch is set. Eight rows keep the M6 pad of
# a stack at 0.628 um, under the 0.64 um height that M6 allows.
set stack_pitch {0.08 0.082}
set stack_rows 8
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $stack_pitch -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICE STRAPS
# A via stack lands on every slice M5 strap under an M8 strap of its net; the
# landings are the only supply shapes on M6 and M7 over a slice.
# The slices' lower edges leave landings of 0.273, 0.647 and 0.993 um under
# three M8 straps. At a row pitch of 0.08 the V7 array took one row more than
# the V6 array on the first and last, and its end cuts lost their M7
# enclosure, since V7 brings none of its own. At 0.082 both arrays get the
# same rows on every landing, which the check below holds.
define_pdn_grid -macro -name slice -cells map_slice -voltage_domains CORE
add_pdn_connect -grid slice -layers {M5 M8} -cut_pitch $stack_pitch -max_rows $stack_rows

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

# Via stacks
set v6_rows [dict create]
set v7_rows [dict create]
set m6_limit [expr {round(0.64 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set stack_faults 0
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} { continue }
      set via [$box getBlockVia]
      set center "$net_name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getName] eq "M6" && [$shape yMax] - [$shape yMin] > $m6_limit} {
          puts "stack at $center: M6 pad [expr {[$shape yMax] - [$shape yMin]}] dbu tall"
          incr stack_faults
        }
      }
      switch [[$via getBottomLayer] getName] {
        M6 { dict set v6_rows $center [[$via getViaParams] getNumCutRows] }
        M7 { dict set v7_rows $center [[$via getViaParams] getNumCutRows] }
      }
    }
  }
}
dict for {center rows} $v7_rows {
  if {![dict exists $v6_rows $center] || [dict get $v6_rows $center] < $rows} {
    puts "stack at $center: $rows V7 rows over [expr {[dict exists $v6_rows $center] ? [dict get $v6_rows $center] : 0}] V6 rows"
    incr stack_faults
  }
}
puts "via stacks: [dict size $v7_rows] checked, $stack_faults faults"
if {$stack_faults > 0} {
  error "via stacks break the M6 height or the V7 enclosure"
}

write_db $::env(TOP_BUILD)/2_2_pdn.odb
