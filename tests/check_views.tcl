set cell $::env(CHECK_CELL)
set corners {slow typical fast}
set check_period [expr {[info exists ::env(CHECK_PERIOD)] ? $::env(CHECK_PERIOD) : 833}]

# RULES
# Pin side and layer of each level's abstract, as it is written (the slice
# in R0). The top's north edge and the corner order of its timing views are
# judged by the top's own view check, so they are left out here.
set pin_edge [dict create map_slice west map_engine {}]
set pin_layer [dict create map_slice M4 map_engine M5]
set corner_order [dict create map_slice 1 map_engine 0]

# Ports that lack an arc that every other port of their direction has, with
# the reason. Each is printed as a waiver.
set waivers [dict create \
  map_slice {clk {{setup hold} "the clock, which has period and pulse-width checks instead"}} \
  map_engine {clk {{setup hold} "the clock, which has period and pulse-width checks instead"} \
    rst_n {{hold} "asynchronous into the three-register synchronizer, with its hold a false path in the constraints, so the view has a setup arc alone"}}]

set failures 0
proc result {name ok text} {
  global failures
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc give_up {name text} {
  puts "FAIL $name: $text"
  puts "FAIL views: $::cell not checked further"
  exit 1
}

# Reports at most five names of a failing list, then the count.
proc named {items} {
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown "and [expr {[llength $items] - 5}] more"
  }
  return [join $shown {, }]
}

if {![dict exists $pin_layer $cell]} {
  give_up views "no rules for $cell"
}

# NETLIST PORTS
# Bits of every port of the cell's module, with their directions.
set netlist $::env(CHECK_NETLIST)
if {[catch {open $netlist} file]} {
  give_up netlist:read $file
}
set netlist_ports {}
set inside 0
while {[gets $file line] >= 0} {
  if {[regexp "^\\s*module\\s+$cell\\M" $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*endmodule} $line]} {
    break
  } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      dict set netlist_ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set netlist_ports "$name\[$bit\]" $direction
      }
    }
  }
}
close $file
if {[dict size $netlist_ports] == 0} {
  give_up netlist:read "no ports of module $cell in $netlist"
}
puts "netlist: $cell has [dict size $netlist_ports] port bits in $netlist"

# Compares a view's port bits and directions with the netlist's.
proc compare_ports {name view_ports source} {
  global netlist_ports
  set missing {}
  set extra {}
  set turned {}
  dict for {port direction} $netlist_ports {
    if {![dict exists $view_ports $port]} {
      lappend missing $port
    } elseif {[dict get $view_ports $port] ne $direction} {
      lappend turned "$port ($direction, [dict get $view_ports $port] in the view)"
    }
  }
  dict for {port direction} $view_ports {
    if {![dict exists $netlist_ports $port]} {
      lappend extra $port
    }
  }
  result $name:missing [expr {![llength $missing]}] \
    [expr {[llength $missing] ? "[llength $missing] netlist ports not in $source: [named $missing]" : "every netlist port is in $source"}]
  result $name:extra [expr {![llength $extra]}] \
    [expr {[llength $extra] ? "[llength $extra] ports of $source not in the netlist: [named $extra]" : "$source has no port beyond the netlist's"}]
  result $name:direction [expr {![llength $turned]}] \
    [expr {[llength $turned] ? "[llength $turned] ports with another direction in $source: [named $turned]" : "directions agree"}]
}

# DIE
set def $::env(CHECK_DEF)
if {[catch {open $def} file]} {
  give_up def:read $file
}
set die ""
set def_units ""
while {[gets $file line] >= 0} {
  regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> def_units
  if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
    break
  }
  if {[regexp {^\s*(COMPONENTS|ROW)\s} $line]} {
    break
  }
}
close $file
if {$die eq "" || $def_units eq ""} {
  give_up def:read "no rectangular DIEAREA or UNITS in $def"
}
lassign $die x0 y0 x1 y1
set die_width [expr {double($x1 - $x0) / $def_units}]
set die_height [expr {double($y1 - $y0) / $def_units}]

# ABSTRACT
set lef $::env(CHECK_LEF)
foreach file [concat $::env(CHECK_TECH_LEF) $lef] {
  if {![file readable $file]} {
    give_up lef:read "cannot read $file"
  }
}
if {[catch {
  foreach file $::env(CHECK_TECH_LEF) {
    read_lef $file
  }
  read_lef $lef
} message]} {
  give_up lef:read $message
}
set master ""
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findMaster $cell]] ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  give_up lef:read "no macro $cell in $lef"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

result lef:size [expr {abs($width / double($dbu) - $die_width) < 0.5 / $dbu && abs($height / double($dbu) - $die_height) < 0.5 / $dbu}] \
  [format "%s is %.3f x %.3f um, the routed die %.3f x %.3f um" $cell [expr {$width / double($dbu)}] \
  [expr {$height / double($dbu)}] $die_width $die_height]

# Pins
set edge [dict get $pin_edge $cell]
set layer [dict get $pin_layer $cell]
set lef_ports {}
set off_layer {}
set off_edge {}
set no_shape {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  dict set lef_ports $name [string tolower [$mterm getIoType]]
  set boxes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr boxes
      set box_layer [[$box getTechLayer] getName]
      if {$box_layer ne $layer} {
        lappend off_layer "$name on $box_layer"
      }
      set on_edge [switch $edge {
        west {expr {[$box xMin] == 0}}
        east {expr {[$box xMax] == $width}}
        south {expr {[$box yMin] == 0}}
        north {expr {[$box yMax] == $height}}
        default {expr 1}
      }]
      if {!$on_edge} {
        lappend off_edge [format "%s at (%.3f %.3f)" $name [expr {[$box xMin] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}]]
      }
    }
  }
  if {!$boxes} {
    lappend no_shape $name
  }
}
result pins:shape [expr {![llength $no_shape]}] \
  [expr {[llength $no_shape] ? "[llength $no_shape] pins without a shape: [named $no_shape]" : "every signal pin has a shape"}]
result pins:layer [expr {![llength $off_layer]}] \
  [expr {[llength $off_layer] ? "[llength $off_layer] shapes off $layer: [named $off_layer]" : "every signal pin on $layer"}]
if {$edge ne ""} {
  result pins:edge [expr {![llength $off_edge]}] \
    [expr {[llength $off_edge] ? "[llength $off_edge] shapes off the $edge edge: [named $off_edge]" : "every signal pin on the $edge edge"}]
}
compare_ports ports:lef $lef_ports "the LEF"

# TIMING VIEWS
set lib_files $::env(CHECK_LIBS)
if {[llength $lib_files] != [llength $corners]} {
  give_up lib:read "[llength $lib_files] timing views given, one for each of $corners expected"
}
define_corners {*}$corners
foreach corner $corners lib_file $lib_files {
  if {![file readable $lib_file]} {
    give_up lib:read "cannot read $lib_file"
  }
  if {[catch {read_liberty -corner $corner $lib_file} message]} {
    give_up lib:read "$lib_file: $message, see the error above"
  }
  set lib_cell [get_lib_cells -quiet ${cell}_$corner/$cell]
  if {$lib_cell eq ""} {
    give_up lib:read "no cell $cell in library ${cell}_$corner of $lib_file"
  }

  # Port bits
  set lib_ports {}
  set roles {}
  foreach port [get_lib_pins -of_objects $lib_cell] {
    if {![$port is_bus]} {
      dict set lib_ports [get_name $port] [get_property $port direction]
    }
  }
  compare_ports ports:lib:$corner $lib_ports "the $corner view"

  # Arcs from clk
  foreach arc_set [$lib_cell timing_arc_sets] {
    if {[$arc_set from] ne "NULL" && [$arc_set to] ne "NULL" && [[$arc_set from] name] eq "clk"} {
      dict lappend roles [[$arc_set to] name] [$arc_set role]
    }
  }
  set lacking {}
  set waived {}
  dict for {port direction} $lib_ports {
    set needed [dict get {input {setup hold} output {{Reg Clk to Q}} inout {}} $direction]
    set have [expr {[dict exists $roles $port] ? [dict get $roles $port] : {}}]
    foreach role $needed {
      if {$role in $have} {
        continue
      }
      set cell_waivers [dict get $waivers $cell]
      if {[dict exists $cell_waivers $port] && $role in [lindex [dict get $cell_waivers $port] 0]} {
        dict lappend waived $port $role
      } else {
        lappend lacking "$port without $role"
      }
    }
  }
  dict for {port roles_waived} $waived {
    puts "WAIVED lib:arcs:$corner: $port without [join $roles_waived { or }], [lindex [dict get $waivers $cell $port] 1]"
  }
  result lib:arcs:$corner [expr {![llength $lacking]}] \
    [expr {[llength $lacking] ? "[llength $lacking] arcs from clk missing: [named $lacking]" : "every input has setup and hold from clk and every output a clock-to-output arc, waivers aside"}]
}

# CORNER ORDER
# The view sits as one instance between ports with zero port delays, a
# 20 ps input slew and a 4 fF load. The clock is propagated, so the view's
# own clock tree delay stays in its arcs. Every output must arrive later at
# each slower corner.
if {[dict get $corner_order $cell]} {
  set declarations {}
  set connections {}
  set names {}
  foreach port [get_lib_pins -of_objects [get_lib_cells ${cell}_[lindex $corners 0]/$cell]] {
    if {[$port is_bus_bit]} {
      continue
    }
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
      regexp {(\[[0-9]+:[0-9]+\])$} [$port bus_name] -> range
    }
    lappend declarations "  [get_property $port direction] $range $name;"
    lappend connections ".$name\($name\)"
    lappend names $name
  }
  set wrapper $::env(CHECK_WORK)/${cell}_view_check.v
  file mkdir [file dirname $wrapper]
  set file [open $wrapper w]
  puts $file "module view_check ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $cell u_view ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design view_check

  create_clock -name clk -period $check_period [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
  set_output_delay 0 -clock clk [all_outputs]
  set_input_transition 20 [all_inputs]
  set_load 4 [all_outputs]

  set arrival {}
  foreach corner $corners {
    foreach path [find_timing_paths -corner $corner -to [all_outputs] -path_delay max -group_path_count 10000 \
        -endpoint_path_count 1] {
      dict set arrival $corner [get_full_name [$path pin]] [sta::time_sta_ui [$path data_arrival_time]]
    }
    set values [dict values [dict get $arrival $corner]]
    puts [format "lib %s: %d outputs, clk to output %.1f to %.1f ps" $corner [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  foreach slower [lrange $corners 0 end-1] faster [lrange $corners 1 end] {
    set unordered {}
    set outputs [dict keys [dict get $arrival $slower]]
    foreach output $outputs {
      if {![dict exists $arrival $faster $output]} {
        lappend unordered "$output has no path at $faster"
        continue
      }
      set slow_value [dict get $arrival $slower $output]
      set fast_value [dict get $arrival $faster $output]
      if {$fast_value >= $slow_value} {
        lappend unordered [format "%s %.1f ps at %s, %.1f ps at %s" $output $fast_value $faster $slow_value $slower]
      }
    }
    set count [llength [all_outputs]]
    result lib:corner:$faster [expr {![llength $unordered] && [llength $outputs] == $count}] \
      [expr {[llength $unordered] || [llength $outputs] != $count ? "[llength $outputs] of $count outputs timed, [llength $unordered] not faster at $faster than at $slower: [named $unordered]" : "all $count outputs faster at $faster than at $slower"}]
  }
}

if {$failures} {
  puts "FAIL views: $failures faults in the views of $cell"
  exit 1
}
puts "PASS views: $cell"
