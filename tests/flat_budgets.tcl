# SLICE PORT BUDGETS
# Sourced by flat_timing.tcl as its last analysis, because scan_en is timed
# at the end with the case analysis lifted.

# BUDGETS AS THE SLICE'S CONSTRAINTS SET THEM
# The slice's constraints of this mode run in a child interpreter whose
# commands only record what they are given. A command that is not known here
# stops the session, so no constraint is skipped unseen.
set budget_sdc $::env(FLAT_SLICE_SDC)
set reader [interp create]
$reader eval {
  set budget_delays {}
  set budget_period ""
  set budget_uncertainty {}
  proc get_ports {patterns} { return $patterns }
  proc get_clocks {patterns} { return $patterns }
  proc get_lib_cells {patterns} { return $patterns }
  proc all_inputs {} { return * }
  proc all_outputs {} { return * }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  foreach command {set_propagated_clock set_timing_derate set_case_analysis set_driving_cell set_load} {
    proc $command {args} {}
  }
  proc source {file} {
    if {[file tail $file] ne "sdc.tcl"} {
      error "flat_budgets: the slice's constraints source $file"
    }
  }
  proc create_clock {args} {
    global budget_period
    set budget_period [lindex $args [expr {[lsearch $args -period] + 1}]]
  }
  proc set_clock_uncertainty {check value clocks} {
    dict set ::budget_uncertainty [string trimleft $check -] $value
  }
  proc record_delay {direction arguments} {
    set bound [expr {"-max" in $arguments ? "max" : ("-min" in $arguments ? "min" : "")}]
    if {$bound eq ""} {
      error "flat_budgets: $direction delay without -max or -min: $arguments"
    }
    lappend ::budget_delays [list $direction $bound [lindex $arguments end-1] [lindex $arguments end]]
  }
  proc set_input_delay {args} { record_delay input $args }
  proc set_output_delay {args} { record_delay output $args }
}
set file [open $budget_sdc]
$reader eval [read $file]
close $file
set budget_delays [$reader eval {set budget_delays}]
set slice_period [$reader eval {set budget_period}]
set slice_uncertainty [$reader eval {set budget_uncertainty}]
interp delete $reader
if {![dict exists $slice_uncertainty setup] || ![dict exists $slice_uncertainty hold]} {
  error "flat_budgets: $budget_sdc sets no setup and hold uncertainty"
}
set flat_period [get_property [get_clocks clk] period]
if {abs($slice_period - $flat_period) > 0.01} {
  error "flat_budgets: the slice's period $slice_period ps differs from the flat period $flat_period ps"
}

# A port takes the last delay whose pattern matches it, as a later SDC line
# would override an earlier one. Bus brackets are literal in SDC patterns.
proc port_budget {port direction bound} {
  global budget_delays
  set found ""
  foreach delay $budget_delays {
    lassign $delay delay_direction delay_bound value patterns
    if {$delay_direction ne $direction || $delay_bound ne $bound} {
      continue
    }
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
        set found $value
      }
    }
  }
  return $found
}

proc port_group {port} {
  if {[regexp {^(op[01]|res[01]|psum)_} $port -> group]} {
    return $group
  }
  regsub {\[\d+\]$} $port "" group
  return $group
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# MEAN CLOCK ARRIVAL IN EACH SLICE
# Rising-edge registers, without clock gates and the SRAMs, each midway
# between its early and late arrival.
set slice_mean {}
foreach slice $slices {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match $slice/* [get_full_name $pin]]} {
      continue
    }
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $master] || [string match fakeregfile* $master]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} {
      continue
    }
    set total [expr {$total + ($early + $late) / 2}]
    incr count
  }
  if {!$count} {
    error "flat_budgets: no clocked registers in $slice"
  }
  dict set slice_mean $slice [expr {$total / $count}]
}

# WHAT THE TOP TAKES
# An input's late figure is read at the slice's own first cell and its early
# figure at the boundary pin, which carries the top driver's arrival, so the
# boundary wire counts against the budget both ways. For outputs the late
# figure is read at the boundary pin and the early one at the cells that the
# pin drives, for the same reason.
proc edge_values {pin quantity} {
  set values {}
  foreach edge {rise fall} {
    lappend values [get_property $pin ${quantity}_$edge]
  }
  return $values
}

proc inside_loads {slice port} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $slice/$port]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}

proc outside_loads {boundary} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $boundary]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {![get_property $pin is_hierarchical]} {
      lappend loads $pin
    } elseif {[regexp {^(u_slice_[lr]\d)/(.+)$} [get_full_name $pin] -> other port]} {
      lappend loads {*}[inside_loads $other $port]
    }
  }
  foreach port [get_ports -quiet -of_objects [get_nets -of_objects $boundary]] {
    if {[get_property $port direction] eq "output"} {
      lappend loads $port
    }
  }
  return $loads
}

# Returns {late early} in ps from the slice's mean clock arrival, with ""
# where no path reaches the pin.
proc taken_outside {slice boundary} {
  global slice_mean slice_period slice_uncertainty
  set mean [dict get $slice_mean $slice]
  set port [get_property $boundary name]
  set late ""
  set early ""
  if {[get_property $boundary direction] eq "input"} {
    foreach pin [inside_loads $slice $port] {
      foreach arrival [edge_values $pin arrival_max] {
        if {[finite $arrival] && ($late eq "" || $arrival - $mean > $late)} {
          set late [expr {$arrival - $mean}]
        }
      }
    }
    foreach arrival [edge_values $boundary arrival_min] {
      if {[finite $arrival] && ($early eq "" || $arrival - $mean < $early)} {
        set early [expr {$arrival - $mean}]
      }
    }
    return [list $late $early]
  }
  foreach arrival [edge_values $boundary arrival_max] slack [edge_values $boundary slack_max] {
    if {[finite $arrival] && [finite $slack]} {
      set taken [expr {$slice_period + $mean - [dict get $slice_uncertainty setup] - ($arrival + $slack)}]
      if {$late eq "" || $taken > $late} {
        set late $taken
      }
    }
  }
  foreach pin [outside_loads $boundary] {
    foreach arrival [edge_values $pin arrival_min] slack [edge_values $pin slack_min] {
      if {[finite $arrival] && [finite $slack]} {
        set taken [expr {$mean + [dict get $slice_uncertainty hold] - ($arrival - $slack)}]
        if {$early eq "" || $taken < $early} {
          set early $taken
        }
      }
    }
  }
  return [list $late $early]
}

# Worst per group and side. Each entry is {figure instance port}.
proc measure_ports {groups} {
  global slices taken budget_of
  foreach slice $slices {
    set side [expr {[string match u_slice_l* $slice] ? "west" : "east"}]
    foreach boundary [get_pins $slice/*] {
      set port [get_property $boundary name]
      set group [port_group $port]
      if {$group ni $groups} {
        continue
      }
      set direction [get_property $boundary direction]
      foreach bound {max min} {
        set value [port_budget $port $direction $bound]
        if {$value eq ""} {
          error "flat_budgets: the slice's constraints give $port no $direction delay -$bound"
        }
        if {[dict exists $budget_of $group $bound] && [dict get $budget_of $group $bound] != $value} {
          error "flat_budgets: group $group has budgets [dict get $budget_of $group $bound] and $value ps -$bound"
        }
        dict set budget_of $group $bound $value
      }
      dict set budget_of $group direction $direction
      lassign [taken_outside $slice $boundary] late early
      foreach {figure value worse} [list late $late > early $early <] {
        set key [list $group $side $figure]
        if {$value ne "" && (![dict exists $taken $key] || [expr "$value $worse [lindex [dict get $taken $key] 0]"])} {
          dict set taken $key [list $value $slice $port]
        }
      }
    }
  }
}

set taken {}
set budget_of {}
set budget_groups {op0 op1 res0 res1 psum rst_n scan_in scan_out}
measure_ports $budget_groups

# scan_en is constant by case analysis in both modes, so it has no arrival
# until the case analysis is lifted. Nothing after this point may time
# anything else.
unset_case_analysis [get_ports scan_en]
measure_ports scan_en
lappend budget_groups scan_en

# TABLE
# Late and early are checked at every corner, since the slice is signed off
# against both at each of them.
set table [open ${report_base}_budgets.txt w]
set rows [open ${report_base}_budgets.tsv w]
puts $table "slice port budgets, $mode $corner, in ps from the mean clock arrival at each slice's registers"
foreach slice $slices {
  puts $table [format "  %s mean clock arrival %.1f" $slice [dict get $slice_mean $slice]]
}
puts $table [format "%-9s %-4s %-5s %8s %8s %8s  %-6s %s" group side figure budget taken margin result worst]
foreach group $budget_groups {
  set group_ok 1
  set texts {}
  foreach side {west east} {
    foreach {figure bound} {late max early min} {
      set budget [dict get $budget_of $group $bound]
      set key [list $group $side $figure]
      if {![dict exists $taken $key]} {
        set group_ok 0
        puts $table [format "%-9s %-4s %-5s %8s %8s %8s  %-6s %s" $group $side $figure $budget - - FAIL "no path"]
        puts $rows [join [list $mode $corner $group $side $figure $budget - - FAIL -] \t]
        lappend texts "$side $figure no path"
        continue
      }
      lassign [dict get $taken $key] value slice port
      set margin [expr {$figure eq "late" ? $budget - $value : $value - $budget}]
      set ok [expr {$margin >= 0}]
      set group_ok [expr {$group_ok && $ok}]
      set verdict [expr {$ok ? "PASS" : "FAIL"}]
      puts $table [format "%-9s %-4s %-5s %8s %8.1f %8.1f  %-6s %s" $group $side $figure $budget $value $margin $verdict $slice/$port]
      puts $rows [join [list $mode $corner $group $side $figure $budget [ps $value] [ps $margin] $verdict $slice/$port] \t]
      lappend texts "$side $figure [ps $value]"
    }
  }
  result budget:$group $group_ok "[dict get $budget_of $group direction] late [dict get $budget_of $group max], early [dict get $budget_of $group min] ps;\
 taken [join $texts ", "]"
}
close $table
close $rows
