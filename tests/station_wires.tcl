set layout $::env(WIRES_LAYOUT)
set report_dir $::env(WIRES_REPORTS)
file mkdir $report_dir
foreach old [glob -nocomplain $report_dir/station_wires*.txt $report_dir/station_wires*.rst] {
  file delete $old
}

read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A fault case may change the layout just read.
if {[info exists ::env(WIRES_CASE)] && $::env(WIRES_CASE) ne ""} {
  puts "case $::env(WIRES_CASE)"
  source $::env(WIRES_CASE)
}

set failures 0
set summary [open $report_dir/station_wires.txt w]
proc result {name ok text} {
  global failures summary
  set line "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
  puts $line
  puts $summary $line
  if {!$ok} {
    incr failures
  }
}

proc note {text} {
  global summary
  puts $summary $text
}

proc value_or {dictionary default args} {
  expr {[dict exists $dictionary {*}$args] ? [dict get $dictionary {*}$args] : $default}
}

proc um {value} {
  global dbu
  format %.1f [expr {double($value) / $dbu}]
}

# UNITS
# Units keep their instance names in the routed netlist, so a cell's unit is
# the prefix of its name. Cells that the layout flow added, and the top's
# own glue, have none.
proc plain {name} {
  string map {\\ ""} $name
}

proc unit_of {inst} {
  set name [plain [$inst getName]]
  if {[[$inst getMaster] getName] eq "map_slice"} {
    return slice
  }
  if {[regexp {^g_pair\[(\d+)\]\.u_station\.} $name -> pair]} {
    return station$pair
  }
  if {[regexp {^(g_\w+\[\d+\]\.)?(u_\w+)\.} $name -> generate unit]} {
    return $unit
  }
  return ""
}

proc is_register {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# Buffers and inverters outside every unit are repeaters, so a wire that
# runs through them stays one signal.
proc is_repeater {inst} {
  expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [unit_of $inst] eq ""}
}

# STATION PLACES
# Each station's place is the mean of its registers, and the spine head is
# the mean of the issue unit's registers.
set places {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set unit [unit_of $inst]
  if {$unit eq "u_issue" || [string match station* $unit]} {
    set box [$inst getBBox]
    dict lappend places $unit [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
}
set pairs 4
set boundaries {}
foreach unit [list u_issue station0 station1 station2 station3] {
  if {![dict exists $places $unit]} {
    error "station_wires: no registers of $unit in $layout"
  }
  set ys [dict get $places $unit]
  lappend boundaries [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Bands from north to south: beyond the head, the four segments, and south
# of the last station.
set band_names [list "north of the spine head" "spine head to pair 0" "pair 0 to pair 1" \
  "pair 1 to pair 2" "pair 2 to pair 3" "south of pair 3"]
proc band_of {y} {
  global boundaries
  set band 0
  foreach line $boundaries {
    if {$y < $line} {
      incr band
    }
  }
  return $band
}

note "station places, y in um: spine head [um [lindex $boundaries 0]],\
 [join [lmap pair {0 1 2 3} {format "pair %d %s" $pair [um [lindex $boundaries [expr {$pair + 1}]]]}] ", "]"

# SIGNALS
# A signal is a net from a driver that is not a repeater, together with the
# nets behind every repeater that it reaches. Clock nets stand alone.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm $bterm]
    }
  }
  return {}
}

proc pin_name {kind object} {
  if {$kind eq "bterm"} {
    return [plain [$object getName]]
  }
  return "[plain [[$object getInst] getName]]/[[$object getMTerm] getName]"
}

proc repeats_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc walk {net} {
  upvar nets nets repeaters repeaters loads loads
  lappend nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[$net getSigType] ne "CLOCK" && [is_repeater $inst]} {
      lappend repeaters $inst
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          walk [$output getNet]
        }
      }
    } else {
      lappend loads [list [unit_of $inst] [[$iterm getMTerm] getName] $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port [plain [$bterm getName]] ""]
    }
  }
}

# Cells without a unit (the top's glue and gates that the layout flow
# restructured) take the units that they reach within a few cells, forward
# for a load and backward for a driver.
set reach_depth 4

proc units_ahead {inst depth} {
  set found {}
  foreach output [$inst getITerms] {
    if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set unit [unit_of [$iterm getInst]]
      if {$unit ne ""} {
        dict set found $unit 1
      } elseif {$depth > 0} {
        foreach unit [units_ahead [$iterm getInst] [expr {$depth - 1}]] {
          dict set found $unit 1
        }
      }
    }
    foreach bterm [$net getBTerms] {
      dict set found port 1
    }
  }
  dict keys $found
}

proc units_behind {inst depth} {
  set found {}
  foreach input [$inst getITerms] {
    if {[$input getIoType] ne "INPUT" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ni {SIGNAL}} {
      continue
    }
    set driver [driver_of [$input getNet]]
    if {![llength $driver]} {
      continue
    }
    lassign $driver kind object
    if {$kind eq "bterm"} {
      dict set found port 1
      continue
    }
    set unit [unit_of [$object getInst]]
    if {$unit ne ""} {
      dict set found $unit 1
    } elseif {$depth > 0} {
      foreach unit [units_behind [$object getInst] [expr {$depth - 1}]] {
        dict set found $unit 1
      }
    }
  }
  dict keys $found
}

proc is_scan_load {unit pin} {
  expr {$pin eq "SI" || ($unit eq "slice" && [string match scan_in* $pin]) || ($unit eq "port" && [string match scan_out* $pin])}
}

# Only loads in other units than the driver's count, so a unit's own wiring
# and its own scan links are local and left out.
proc classify {driver_units driver_pin clock loads} {
  global reach_depth
  if {$clock} {
    return clock
  }
  set foreign {}
  set scan_only 1
  foreach load $loads {
    lassign $load unit pin inst
    set units [expr {$unit eq "" ? [units_ahead $inst $reach_depth] : [list $unit]}]
    foreach unit $units {
      if {$unit in $driver_units} {
        continue
      }
      dict set foreign $unit 1
      if {![is_scan_load $unit $pin]} {
        set scan_only 0
      }
    }
  }
  set foreign [dict keys $foreign]
  if {![llength $foreign]} {
    return local
  }
  if {$scan_only || [string match scan_in* $driver_pin]} {
    return scan
  }
  set stations_ahead [lsearch -all -inline $foreign station*]
  set stations_behind [lsearch -all -inline $driver_units station*]
  if {"u_issue" in $driver_units && [llength $stations_ahead]} {
    return down
  }
  if {[llength $stations_behind]} {
    if {"u_merge" in $foreign || [llength $stations_ahead]} {
      return up
    }
    if {"u_sum_tree" in $foreign} {
      return sums
    }
    if {"slice" in $foreign} {
      return lanes
    }
  }
  if {"slice" in $driver_units && [llength $stations_ahead]} {
    return lanes
  }
  return other
}

# Wire is placed over the west slices, over the east slices or elsewhere
# (the spine channel, the plain channels and the north band).
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "map_slice"} {
    set box [$inst getBBox]
    lappend slice_boxes [list [expr {[string match u_slice_l* [plain [$inst getName]]] ? "west" : "east"}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $slice_boxes] != 2 * $pairs} {
  error "station_wires: [llength $slice_boxes] slices in $layout, not [expr {2 * $pairs}]"
}

proc region_of {x y} {
  global slice_boxes
  foreach box $slice_boxes {
    lassign $box side left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return $side
    }
  }
  return outside
}

# Adds each wire shape of the nets to the signal's length by band and layer,
# and by band and region. A shape's length is its long side less its width, so that the end
# extensions and via landings add nothing. A run along the spine is cut at
# the band lines.
proc add_length {band layer region length} {
  upvar lengths lengths regions regions
  dict set lengths $band $layer [expr {[value_or $lengths 0.0 $band $layer] + $length}]
  dict set regions $band $region [expr {[value_or $regions 0.0 $band $region] + $length}]
}

proc wire_lengths {nets} {
  global boundaries
  set lengths {}
  set regions {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set width [expr {min([$shape getDX], [$shape getDY])}]
      set x [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
      if {[$shape getDY] > [$shape getDX]} {
        set low [expr {[$shape yMin] + $width / 2.0}]
        set high [expr {[$shape yMax] - $width / 2.0}]
        set cuts [lsort -real [concat $low $high [lmap line $boundaries {
          expr {$line > $low && $line < $high ? $line : [continue]}
        }]]]
        foreach from [lrange $cuts 0 end-1] to [lrange $cuts 1 end] {
          set y [expr {($from + $to) / 2}]
          add_length [band_of $y] $layer [region_of $x $y] [expr {$to - $from}]
        }
      } else {
        set y [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
        add_length [band_of $y] $layer [region_of $x $y] [expr {[$shape getDX] - $width}]
      }
    }
  }
  list $lengths $regions
}

set signals {}
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set driver [driver_of $net]
  if {![llength $driver]} {
    continue
  }
  lassign $driver kind object
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  # A net behind a repeater is reached from its signal's driver.
  if {$kind eq "iterm" && !$clock && [is_repeater [$object getInst]] && ![repeats_clock [$object getInst]]} {
    continue
  }
  set nets {}
  set repeaters {}
  set loads {}
  walk $net
  if {$kind eq "bterm"} {
    set driver_units port
    set driver_pin [plain [$object getName]]
  } else {
    set driver_units [unit_of [$object getInst]]
    if {$driver_units eq ""} {
      set driver_units [units_behind [$object getInst] $reach_depth]
    }
    set driver_pin [[$object getMTerm] getName]
  }
  set class [classify $driver_units $driver_pin $clock $loads]
  if {$class eq "local"} {
    continue
  }
  lassign [wire_lengths $nets] lengths regions
  foreach member $nets {
    set terms [expr {[llength [$member getITerms]] + [llength [$member getBTerms]]}]
    if {$terms > 1 && [$member getWire] eq "NULL"} {
      lappend unrouted "[plain [$member getName]] ($class)"
    }
  }
  set repeater_bands [lmap inst $repeaters {
    set box [$inst getBBox]
    band_of [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }]
  dict set signals [pin_name $kind $object] [list $class $lengths $repeater_bands $loads $regions]
}

# CHECKS
result wires:routed [expr {![llength $unrouted]}] \
  "[llength $unrouted] nets between units without a routed wire[expr {[llength $unrouted] ? ": [lrange $unrouted 0 4]" : ""}]"

set classes {down up sums scan lanes clock other}
set count {}
dict for {name signal} $signals {
  dict incr count [lindex $signal 0]
}
foreach class {down up sums scan} {
  result wires:$class [dict exists $count $class] \
    "[expr {[dict exists $count $class] ? [dict get $count $class] : 0}] signals classed as $class"
}

# Every station must take the down lanes and send on the up lanes and its
# pair sum.
foreach {class role} {down take up send sums send} {
  set served {}
  dict for {name signal} $signals {
    lassign $signal signal_class lengths repeater_bands loads
    if {$signal_class ne $class} {
      continue
    }
    if {$role eq "take"} {
      foreach load $loads {
        if {[regexp {^station(\d+)$} [lindex $load 0] -> pair]} {
          dict set served $pair 1
        }
      }
    } elseif {[regexp {^g_pair\[(\d+)\]\.u_station\.} $name -> pair]} {
      dict set served $pair 1
    }
  }
  result wires:stations_$class [expr {[dict size $served] == $pairs}] \
    "stations [join [lsort [dict keys $served]] ", "] $role the $class trunk, of $pairs"
}

# TABLES
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set table {}
dict for {name signal} $signals {
  lassign $signal class lengths repeater_bands loads
  dict for {band by_layer} $lengths {
    set total 0.0
    dict for {layer length} $by_layer {
      dict set table $class $band layer $layer [expr {[value_or $table 0.0 $class $band layer $layer] + $length}]
      set total [expr {$total + $length}]
    }
    dict set table $class $band signals [expr {[value_or $table 0 $class $band signals] + 1}]
    if {$total > [value_or $table 0.0 $class $band longest_length]} {
      dict set table $class $band longest_length $total
      dict set table $class $band longest $name
      dict set table $class $band longest_repeaters [llength [lsearch -all $repeater_bands $band]]
      dict set table $class $band longest_all [llength $repeater_bands]
    }
  }
  foreach band $repeater_bands {
    dict set table $class $band repeaters [expr {[value_or $table 0 $class $band repeaters] + 1}]
  }
  dict for {band by_region} [lindex $signal 4] {
    dict for {region length} $by_region {
      dict set table $class $band region $region [expr {[value_or $table 0.0 $class $band region $region] + $length}]
    }
  }
}

set used_layers [lmap layer $layers {
  set seen 0
  dict for {class bands} $table {
    dict for {band row} $bands {
      if {[dict exists $row layer $layer]} {
        set seen 1
      }
    }
  }
  expr {$seen ? $layer : [continue]}
}]

# The text report holds every band, and the tables for the station plan
# hold the four segments.
proc row_of {class band} {
  global table used_layers
  set row [dict get $table $class $band]
  set lengths [lmap layer $used_layers {
    expr {[dict exists $row layer $layer] ? [um [dict get $row layer $layer]] : "0.0"}
  }]
  set regions [lmap region {west outside east} {
    expr {[dict exists $row region $region] ? [um [dict get $row region $region]] : "0.0"}
  }]
  list [dict get $row signals] $lengths [value_or $row 0 repeaters] [um [dict get $row longest_length]] \
    [dict get $row longest] "[dict get $row longest_repeaters] / [dict get $row longest_all]" $regions
}

proc rst_row {cells} {
  set text [string trimright "   * - [lindex $cells 0]"]\n
  foreach cell [lrange $cells 1 end] {
    append text "     - $cell\n"
  }
  return $text
}

note "\nwire by band, trunk and layer (um), by region (um), and the longest signal in the band:\
 its wire there (um), name, and repeaters there and in all"
note [format "%-24s %-6s %7s %s %9s %8s %8s %8s %9s  %s" band trunk signals [join [lmap layer $used_layers {format %7s $layer}] " "] \
  repeaters west outside east longest signal]
set layer_table [open $report_dir/station_wires_layers.rst w]
set region_table [open $report_dir/station_wires_regions.rst w]
puts $layer_table ".. list-table::\n   :header-rows: 1\n"
puts -nonewline $layer_table [rst_row [concat segment trunk signals [lmap layer $used_layers {format "%s (um)" $layer}] \
  repeaters {{longest signal (um)}} {{its repeaters there / in all}}]]
puts $region_table ".. list-table::\n   :header-rows: 1\n"
puts -nonewline $region_table [rst_row {segment trunk {over west slices (um)} {outside the slices (um)} {over east slices (um)}}]
for {set band 0} {$band < [llength $band_names]} {incr band} {
  set first 1
  foreach class $classes {
    if {![dict exists $table $class $band]} {
      continue
    }
    lassign [row_of $class $band] signal_count lengths repeaters longest longest_name longest_repeaters regions
    note [format "%-24s %-6s %7d %s %9d %8s %8s %8s %9s  %s (%s)" [lindex $band_names $band] $class $signal_count \
      [join [lmap length $lengths {format %7s $length}] " "] $repeaters {*}$regions $longest $longest_name $longest_repeaters]
    if {$band == 0 || $band == [llength $band_names] - 1} {
      continue
    }
    set segment [expr {$first ? [lindex $band_names $band] : ""}]
    puts -nonewline $layer_table [rst_row [concat [list $segment $class $signal_count] $lengths [list $repeaters $longest $longest_repeaters]]]
    puts -nonewline $region_table [rst_row [concat [list $segment $class] $regions]]
    set first 0
  }
}
close $layer_table
close $region_table

# SUMMARY
close $summary
set line "station wires of [file normalize $layout]: [dict size $signals] signals,\
 [join [lmap class $classes {format "%s %d" $class [value_or $count 0 $class]}] ", "];\
 [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
puts $line
set file [open $report_dir/station_wires_line.txt w]
puts $file $line
close $file
if {$failures} {
  exit 1
}
