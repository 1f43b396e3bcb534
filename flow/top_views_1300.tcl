# Views of the 1.3 GHz grade's top: flow/top_views.tcl with the view check
# at the grade's period of 769 ps.
set products $::env(TOP_VIEW_PRODUCTS)
set out $::env(TOP_VIEW_OUT)
set view $::env(TOP_VIEW)
set views_dir $out/views
file mkdir $views_dir

# Rectangles that cover the box but none of the keep-outs, in database units.
# The box is cut into slabs at every keep-out edge, and open spans of the
# same width in adjacent slabs are joined.
proc uncovered {box keepouts} {
  lassign $box x0 y0 x1 y1
  set ys [list $y0 $y1]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    lappend ys [expr {min(max($ky0, $y0), $y1)}] [expr {min(max($ky1, $y0), $y1)}]
  }
  set ys [lsort -integer -unique $ys]
  set rects {}
  set below {}
  foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
    set spans {}
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$ky0 <= $ya && $ky1 >= $yb} {
        lappend spans [list [expr {min(max($kx0, $x0), $x1)}] [expr {min(max($kx1, $x0), $x1)}]]
      }
    }
    set x $x0
    set gaps {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span start end
      if {$start > $x} {
        lappend gaps [list $x $start]
      }
      set x [expr {max($x, $end)}]
    }
    if {$x < $x1} {
      lappend gaps [list $x $x1]
    }
    set here {}
    foreach gap $gaps {
      if {[dict exists $below $gap]} {
        set index [dict get $below $gap]
        lset rects $index 3 $yb
      } else {
        set index [llength $rects]
        lappend rects [list [lindex $gap 0] $ya [lindex $gap 1] $yb]
      }
      dict set here $gap $index
    }
    set below $here
  }
  return $rects
}

# ABSTRACT CHECK
# Runs in OpenROAD on the written LEF, never on the database.
if {$view eq "check_lef"} {
  set lef $::env(TOP_VIEW_LEF)
  foreach file $::env(TOP_VIEW_TECH_LEF) {
    read_lef $file
  }
  read_lef $lef
  set master ""
  foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findMaster map_engine]] ne "NULL"} {
      set master $found
    }
  }
  if {$master eq ""} {
    puts "FAIL lef: no macro map_engine in $lef"
    exit 1
  }
  set failures 0
  set width [$master getWidth]
  set height [$master getHeight]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set obstructions {}
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Every signal pin on the north edge and clear of obstructions on its layer
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    if {!$supply} {
      incr signal_pins
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {!$supply && [$box yMax] != $height} {
          puts "FAIL pins:edge: $name on $layer ends at y [expr {[$box yMax] / double($dbu)}], not on the north edge"
          incr failures
        }
        foreach obstruction [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
          lassign $obstruction ox0 oy0 ox1 oy1
          if {$ox0 < [$box xMax] && $ox1 > [$box xMin] && $oy0 < [$box yMax] && $oy1 > [$box yMin]} {
            puts "FAIL pins:access: $name on $layer lies under an obstruction"
            incr failures
            break
          }
        }
      }
    }
  }

  # Obstructions within the outline, and with the pins over all of it
  set outline [expr {double($width) * $height}]
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set area 0.0
    foreach obstruction [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
      lassign $obstruction ox0 oy0 ox1 oy1
      if {$ox0 < 0 || $oy0 < 0 || $ox1 > $width || $oy1 > $height} {
        puts "FAIL obstructions:$layer: $obstruction reaches outside the outline"
        incr failures
      }
      set area [expr {$area + double($ox1 - $ox0) * ($oy1 - $oy0)}]
    }
    set pin_area 0.0
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq $layer} {
            set pin_area [expr {$pin_area + double([$box getDX]) * [$box getDY]}]
          }
        }
      }
    }
    set share [expr {100.0 * $area / $outline}]
    set closed [expr {100.0 * ($area + $pin_area) / $outline}]
    puts [format "lef: %s obstructed over %.2f%% of the outline, %.2f%% with its pins" $layer $share $closed]
    if {$closed < 95.0 || $closed > 100.0} {
      puts "FAIL obstructions:$layer: [format %.2f $closed]% of the outline closed"
      incr failures
    }
  }
  puts [format "lef: %s %.3f x %.3f um, %d pins, %d of them signals" [$master getName] \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [llength [$master getMTerms]] $signal_pins]
  if {$failures} {
    puts "FAIL lef: $failures faults in $lef"
    exit 1
  }
  puts "PASS lef: $lef"
  exit
}

# TIMING VIEW CHECK
# Runs in OpenSTA. A wrapper places the view as one instance between ports,
# with zero port delays, a 20 ps input slew and the SDC's 4 fF load, so the
# figures are the view's own arcs at that slew and load. The clock is
# propagated, because OpenSTA takes the view's clock tree delay off its arcs
# under an ideal clock, which turns the ready outputs' early delay past their
# late one.
if {$view eq "check_lib"} {
  set corner $::env(TOP_VIEW_CORNER)
  set lib_file $::env(TOP_VIEW_LIB)
  set period 769
  read_liberty $lib_file
  set cell [get_lib_cells map_engine_$corner/map_engine]

  set declarations {}
  set connections {}
  set names {}
  foreach port [get_lib_pins -of_objects $cell] {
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
  set wrapper $views_dir/map_engine_${corner}_check.v
  set file [open $wrapper w]
  puts $file "module view_check ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  map_engine u_view ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design view_check

  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
  set_output_delay 0 -clock clk [all_outputs]
  set_input_transition 20 [all_inputs]
  set_load 4 [all_outputs]

  # Arcs of the view
  set failures 0
  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set from] ne "NULL" && [$arc_set to] ne "NULL" && [[$arc_set from] name] eq "clk"} {
      dict lappend roles [[$arc_set to] name] [$arc_set role]
    }
  }
  proc bit_pins {cell patterns} {
    set pins {}
    foreach pattern $patterns {
      foreach port [get_lib_pins [get_full_name $cell]/$pattern] {
        if {![$port is_bus]} {
          lappend pins $port
        }
      }
    }
    return $pins
  }
  set outputs [bit_pins $cell {rsp0_valid rsp0_data* rsp1_valid rsp1_data* req0_ready req1_ready}]
  set requests [bit_pins $cell {req0_valid req0_data* req1_valid req1_data*}]
  if {[llength $outputs] != 164 || [llength $requests] != 194} {
    puts "FAIL lib:ports: [llength $outputs] response and ready outputs, [llength $requests] request inputs"
    incr failures
  }
  foreach port $outputs {
    set name [get_name $port]
    if {![dict exists $roles $name] || "Reg Clk to Q" ni [dict get $roles $name]} {
      puts "FAIL lib:arcs: no clk to $name"
      incr failures
    }
  }
  foreach port $requests {
    set name [get_name $port]
    foreach check {setup hold} {
      if {![dict exists $roles $name] || $check ni [dict get $roles $name]} {
        puts "FAIL lib:arcs: no $check on $name"
        incr failures
      }
    }
  }

  # Figures at the wrapper's ports, in ps
  proc worst {ends field pick} {
    set values [lmap end $ends {sta::time_sta_ui [$end $field]}]
    if {![llength $values]} {
      return ""
    }
    return [tcl::mathfunc::$pick {*}$values]
  }
  proc ends_at {pins delay} {
    return [find_timing_paths -to $pins -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
  }
  set response_ports [get_ports {rsp0_valid rsp0_data[*] rsp1_valid rsp1_data[*]}]
  set ready_ports [get_ports {req0_ready req1_ready}]
  set request_pins [get_pins {u_view/req0_valid u_view/req0_data[*] u_view/req1_valid u_view/req1_data[*]}]
  set figures [dict create \
    response_max [worst [ends_at $response_ports max] data_arrival_time max] \
    response_min [worst [ends_at $response_ports min] data_arrival_time min] \
    ready_max [worst [ends_at $ready_ports max] data_arrival_time max] \
    ready_min [worst [ends_at $ready_ports min] data_arrival_time min] \
    setup [expr {$period - [worst [ends_at $request_pins max] data_required_time min]}] \
    hold [worst [ends_at $request_pins min] data_required_time max]]
  dict for {name value} $figures {
    if {$value eq ""} {
      puts "FAIL lib:figures: no path for $name"
      incr failures
    }
  }
  set record [open $views_dir/map_engine_${corner}_figures.txt w]
  puts $record $figures
  close $record
  puts [format "lib %s: clk to rsp %.1f to %.1f ps, clk to ready %.1f to %.1f ps, setup %.1f ps, hold %.1f ps" \
    $corner [dict get $figures response_min] [dict get $figures response_max] [dict get $figures ready_min] \
    [dict get $figures ready_max] [dict get $figures setup] [dict get $figures hold]]

  # A faster corner must come out faster. A view with the slow clock-to-output
  # at a faster corner was written in a session with several corners loaded.
  set slower [dict get {slow {} typical slow fast {slow typical}} $corner]
  foreach other $slower {
    set file [open $views_dir/map_engine_${other}_figures.txt]
    set reference [read $file]
    close $file
    foreach name {response_max ready_max} {
      if {[dict get $figures $name] >= [dict get $reference $name]} {
        puts [format "FAIL lib:corner: %s at %s %.1f ps, not below %s's %.1f ps" $name $corner [dict get $figures $name] $other [dict get $reference $name]]
        incr failures
      }
    }
  }
  if {$failures} {
    puts "FAIL lib: $failures faults in $lib_file"
    exit 1
  }
  puts "PASS lib: $lib_file"
  exit
}

# DATABASE
# Each timing view is written in a session with only its own corner's
# libraries, since a session with several corners gives every view the slow
# clock-to-output.
if {$view ne "lef"} {
  foreach lib $::env(TOP_VIEW_LIBS) {
    read_liberty $lib
  }
}
read_db $products/6_final.odb
set block [ord::get_db_block]

if {$view eq "lef"} {
  # ABSTRACT
  # The writer blocks every used layer over the whole die, pins included, and
  # reaches 23 nm below the die where a shape overhangs it. The metal is
  # therefore blocked anew over the die alone, with each pin and one pitch
  # around it left open: signal pins on M5 at the north edge, supply straps
  # on M9 for the bumps above, and the supply pins' rail and strap ends on
  # M1, M2 and M8 at the east and west edges.
  set raw_lef $views_dir/map_engine_raw.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef

  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set keepouts {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set margin [$layer getPitch]
        dict lappend keepouts [$layer getName] [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }

  set file [open $raw_lef]
  set text [read $file]
  close $file
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
    error "$raw_lef: no OBS section"
  }
  set other_layers {}
  foreach {-> layer} [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$span]] {
    if {![regexp {^M[1-9]$} $layer]} {
      lappend other_layers $layer
    }
  }
  set section "\n  OBS\n"
  foreach layer $other_layers {
    append section "    LAYER $layer ;\n     RECT  [join [lmap value $outline {expr {double($value) / $dbu}}]] ;\n"
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set layer_keepouts [expr {[dict exists $keepouts $layer] ? [dict get $keepouts $layer] : {}}]
    append section "    LAYER $layer ;\n"
    foreach rect [uncovered $outline $layer_keepouts] {
      append section "     RECT  [join [lmap value $rect {expr {double($value) / $dbu}}]] ;\n"
    }
  }
  append section "  END\n"
  set lef $views_dir/map_engine.lef
  set file [open $lef w]
  puts -nonewline $file [string replace $text {*}$span $section]
  close $file
  file rename -force $lef $out/map_engine.lef
  exit
}

# VIEW CONSTRAINTS
# The arcs must not count a driving cell, which the fabric supplies with its
# own nets, and they must hold both modes, since one Liberty serves the func
# and shift timing. The lines that set the driver or fix scan_en are
# therefore left out of the copy read here.
set source [open $::env(TOP_VIEW_SDC)]
set lines [split [read $source] \n]
close $source
set view_sdc $views_dir/map_engine_view.sdc
set copy [open $view_sdc w]
puts $copy "# Written by flow/top_views.tcl from $::env(TOP_VIEW_SDC)."
foreach line $lines {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)\s} $line]} {
    puts $copy $line
  }
}
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc

# PARASITICS
# The routed top's own SPEF. The slices are cells of their views here.
read_spef $products/6_final.spef

# TIMING VIEW
write_timing_model -library_name map_engine_$view -cell_name map_engine $views_dir/map_engine_$view.lib
file rename -force $views_dir/map_engine_$view.lib $out/map_engine_$view.lib
