# UNIT SLACK
# Worst setup slack at SS into the registers of the units that the bank
# count reaches, on one stage's database of the top: the issue unit's rows
# (the reciprocal multiply), the index units' stage-2 registers (the residue
# sums), and the descriptor table's base residues behind the CONFIG write.
# UNIT_STAGE is 3_place (placement estimate, ideal clock) or 6_final
# (routed parasitics, propagated clock).
set stage $::env(UNIT_STAGE)
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_BUILD)/$stage.odb
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
}
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
  read_spef $::env(TOP_BUILD)/6_final.spef
} else {
  estimate_parasitics -placement
}

# ENDPOINT GROUPS
set groups {
  row_multiply {u_issue.g_lane*.row_q*}
  index_units {g_port*.u_index.*}
  base_residue {u_descriptors.entry_base_low* u_descriptors.entry_base_high*}
  descriptor_table {u_descriptors.*}
  issue_unit {u_issue.*}
}

set report [open $::env(UNIT_REPORT) w]
puts $report "unit slack of $stage at SS"
dict for {name patterns} $groups {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      set pin [get_pins -quiet -of_objects $cell -filter "direction == input && name == D"]
      if {[llength $pin]} {
        lappend pins {*}$pin
      }
    }
  }
  if {![llength $pins]} {
    close $report
    error "unit slack: no register under $patterns"
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  set slack [sta::time_sta_ui [$path slack]]
  # The path's pins run from the endpoint back, two to a stage.
  set path_pins [[$path path] pins]
  puts $report [format "%-17s %5d registers, worst %7.1f ps, %2d stages with the clock's, to %s" $name [llength $pins] \
    $slack [expr {[llength $path_pins] / 2}] [get_full_name [$path pin]]]
}
close $report
