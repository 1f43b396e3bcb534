set level $::env(SPARE_REPORT_LEVEL)
set layout $::env(SPARE_REPORT_DB)
set plan_file $::env(SPARE_REPORT_PLAN)
set report_dir $::env(SPARE_REPORT_OUT)
file mkdir $report_dir
foreach old [glob -nocomplain $report_dir/spare_report.txt $report_dir/summary.txt] {
  file delete $old
}
set report [open $report_dir/spare_report.txt w]
set summary [open $report_dir/summary.txt w]

proc env_or_empty {name} {
  expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}
}

# LEVEL
# Reach limits in um, as a Manhattan distance between cell centres.
switch $level {
  slice {
    set regions {north south west chan}
    set reach_limit 20.0
    set chain_count 4
  }
  top {
    set regions {north ctrl spine}
    set reach_limit 25.0
    set chain_count 20
  }
  default {
    error "spare_report: SPARE_REPORT_LEVEL is '$level', not slice or top"
  }
}
set control_reach_limit 25.0
set max_slvt_share 0.35
set macro_halo 2.0

# Kinds carry the threshold when it is not LVT (INV is an LVT inverter,
# INV_SL an SLVT one).
set plain_kinds {INV NAND2 NOR2 AOI22 OAI22 XNOR2 BUF SDFH TIEHI TIELO}
set control_kinds {AO21 AO22 AO32 OA21 INV_SL NAND2_SL AO22_SL}
set plain_cluster {INV 4 NAND2 2 NOR2 2 AOI22 1 OAI22 1 XNOR2 1 BUF 2 SDFH 1 TIEHI 1 TIELO 1}
set control_cluster [dict merge $plain_cluster {AO21 1 AO22 1 AO32 1 OA21 1 INV_SL 4 NAND2_SL 2 AO22_SL 1}]
set control_units {^(g_port\[\d+\]\.u_index|u_issue|u_descriptors|g_port\[\d+\]\.u_merge)\.}

# RESULTS
set tally {PASS 0 FAIL 0 SKIP 0}
proc verdict_line {verdict name text} {
  set line "$verdict $name: $text"
  puts $line
  puts $::summary $line
  puts $::report $line
  dict incr ::tally $verdict
}

proc result {name ok text {details {}}} {
  verdict_line [expr {$ok ? "PASS" : "FAIL"}] $name $text
  set shown 40
  foreach item [lrange $details 0 [expr {$shown - 1}]] {
    puts $::report "  $item"
  }
  if {[llength $details] > $shown} {
    puts $::report "  ... and [expr {[llength $details] - $shown}] more"
  }
}

proc skip {name text} {
  verdict_line SKIP $name $text
}

proc finish {text} {
  set failed [dict get $::tally FAIL]
  set line "[expr {$failed ? "FAIL" : "PASS"}] spare report of the $::level: $text"
  puts $line
  puts $::summary $line
  puts $::report $line
  close $::summary
  close $::report
  exit [expr {$failed ? 1 : 0}]
}

proc note {text} {
  puts $::report $text
}

proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  foreach row [linsert $rows 0 $header] {
    note [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]
  }
  note ""
}

proc fixed {value {digits 1}} {
  format %.${digits}f $value
}

# LIBRARIES AND LAYOUT
# Timing is read only with the routed parasitics; the libraries go in ahead
# of the database so that it links to them.
set spef [env_or_empty SPARE_REPORT_SPEF]
set timed [expr {$spef ne ""}]
if {$timed} {
  set libs [env_or_empty SPARE_REPORT_LIBS]
  set sdc [env_or_empty SPARE_REPORT_SDC]
  if {$libs eq "" || $sdc eq ""} {
    error "spare_report: SPARE_REPORT_SPEF is given without SPARE_REPORT_LIBS and SPARE_REPORT_SDC"
  }
  foreach lib $libs {
    read_liberty $lib
  }
}
read_db $layout
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "spare_report: $layout holds no design"
}
set dbu [$block getDbUnitsPerMicron]
note "Spare report of the $level"
note "layout $layout"
note "plan $plan_file"
note ""

proc plain_name {name} {
  string map {\\ ""} $name
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc pin_name {iterm} {
  return "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc kind_of {master_name} {
  if {![regexp {^([A-Z0-9]+?)x[0-9p]+f?_ASAP7_75t_(L|SL|R)$} $master_name -> base vt]} {
    return $master_name
  }
  expr {$vt eq "L" ? $base : "${base}_$vt"}
}

# PLAN
set plan_clusters {}
set plan_cells {}
set plan_errors {}
set file [open $plan_file]
set number 0
foreach line [split [read $file] \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    cluster {
      if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 3]] || \
          ![string is double -strict [lindex $fields 4]] || ![string is integer -strict [lindex $fields 5]]} {
        lappend plan_errors "line $number: '$line'"
        continue
      }
      lassign $fields - name class x y count region
      dict set plan_clusters $name [dict create class $class x $x y $y count $count region $region]
    }
    cell {
      if {[llength $fields] != 8 || ![string is double -strict [lindex $fields 3]] || \
          ![string is double -strict [lindex $fields 4]]} {
        lappend plan_errors "line $number: '$line'"
        continue
      }
      lassign $fields - name master x y orient cluster region
      if {[dict exists $plan_cells $name]} {
        lappend plan_errors "line $number: $name planned twice"
      }
      dict set plan_cells $name [dict create master $master x $x y $y orient $orient cluster $cluster region $region \
        kind [kind_of $master]]
    }
    default {
      lappend plan_errors "line $number: '$line'"
    }
  }
}
close $file
dict for {name cell} $plan_cells {
  if {![dict exists $plan_clusters [dict get $cell cluster]]} {
    lappend plan_errors "$name is in cluster [dict get $cell cluster], which the plan does not list"
  }
}
dict for {name cluster} $plan_clusters {
  set members [llength [lsearch -all -exact [lmap cell [dict values $plan_cells] {dict get $cell cluster}] $name]]
  if {$members != [dict get $cluster count]} {
    lappend plan_errors "$name lists [dict get $cluster count] cells and the plan has $members"
  }
}
result plan:read [expr {![llength $plan_errors] && [dict size $plan_cells] > 0}] \
  "[dict size $plan_clusters] clusters and [dict size $plan_cells] cells read, [llength $plan_errors] faults" $plan_errors
if {[dict get $tally FAIL]} {
  finish "the plan cannot be read"
}

# INSTANCES
# A design cell is every standard cell that is no spare and no physical-only
# cell (fill, tap, decap). Counts follow the target check: standard cells of
# every threshold, tie cells and the clock tree included.
set spares {}
set design_cells {}
set design_area 0.0
set spare_area 0.0
set tap_area 0.0
set macro_boxes {}
set counts {cells 0 slvt 0 spare_cells 0 spare_slvt 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    continue
  }
  if {[$master isFiller] || [regexp {^(FILLER|DECAP)} $master_name]} {
    continue
  }
  if {[regexp {^TAPCELL} $master_name] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL}} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    continue
  }
  set name [plain_name [$inst getName]]
  if {[string match spare_* $name]} {
    dict set spares $name $inst
    dict incr counts spare_cells
    dict incr counts spare_slvt [expr {$vt eq "SL"}]
    set spare_area [expr {$spare_area + $area}]
  } else {
    lappend design_cells $inst
    dict incr counts cells
    dict incr counts slvt [expr {$vt eq "SL"}]
    set design_area [expr {$design_area + $area}]
  }
}
note "[llength $design_cells] design cells and [dict size $spares] spare cells in the layout"

# CLUSTERS
note ""
note "CLUSTERS"
set rows {}
set region_errors {}
set plan_regions [lsort -unique [lmap cluster [dict values $plan_clusters] {dict get $cluster region}]]
foreach region [concat $regions [lmap region $plan_regions {expr {$region in $regions ? [continue] : $region}}]] {
  set plain 0
  set control 0
  set cells 0
  dict for {name cluster} $plan_clusters {
    if {[dict get $cluster region] ne $region} {
      continue
    }
    incr [dict get $cluster class]
    incr cells [dict get $cluster count]
  }
  if {$region ni $regions} {
    lappend region_errors "region $region is not one of the $level's ([join $regions {, }])"
  } elseif {$plain + $control == 0} {
    lappend region_errors "region $region has no cluster"
  }
  lappend rows [list $region [expr {$plain + $control}] $plain $control $cells]
}
table {region clusters plain control cells} $rows
set cluster_total [dict size $plan_clusters]
result clusters:regions [expr {![llength $region_errors]}] \
  "$cluster_total clusters in [join [lmap row $rows {format "%s %d" {*}[lrange $row 0 1]}] {, }]" $region_errors

# CELLS
note ""
note "SPARE CELLS BY KIND"
set kind_counts {}
dict for {name inst} $spares {
  set master_name [[$inst getMaster] getName]
  regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt
  set base [regsub {_(SL|R)$} [kind_of $master_name] ""]
  dict incr kind_counts $base,$vt
}
set bases [lsort -unique [lmap key [dict keys $kind_counts] {lindex [split $key ,] 0}]]
set rows {}
foreach base $bases {
  set row [list $base]
  foreach vt {L SL R} {
    lappend row [expr {[dict exists $kind_counts $base,$vt] ? [dict get $kind_counts $base,$vt] : 0}]
  }
  lappend row [tcl::mathop::+ {*}[lrange $row 1 end]]
  lappend rows $row
}
set totals [list total]
foreach column {1 2 3 4} {
  lappend totals [tcl::mathop::+ {*}[lmap row $rows {lindex $row $column}]]
}
lappend rows $totals
table {kind LVT SLVT RVT total} $rows

# Every cluster holds exactly the kinds of its class.
set kind_errors {}
set by_cluster {}
dict for {name inst} $spares {
  if {[regexp {^(spare_[a-z]+[0-9]+)_} $name -> cluster]} {
    dict lappend by_cluster $cluster [kind_of [[$inst getMaster] getName]]
  }
}
dict for {name cluster} $plan_clusters {
  set wanted [expr {[dict get $cluster class] eq "control" ? $control_cluster : $plain_cluster}]
  set found {}
  if {[dict exists $by_cluster $name]} {
    foreach kind [dict get $by_cluster $name] {
      dict incr found $kind
    }
  }
  foreach kind [lsort -unique [concat [dict keys $wanted] [dict keys $found]]] {
    set want [expr {[dict exists $wanted $kind] ? [dict get $wanted $kind] : 0}]
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$want != $have} {
      lappend kind_errors "$name ([dict get $cluster class]): $have $kind, planned $want"
    }
  }
}
set short [llength [lsort -unique [lmap error $kind_errors {lindex $error 0}]]]
result cells:kinds [expr {$cluster_total > 0 && ![llength $kind_errors]}] \
  "[expr {$cluster_total - $short}] of $cluster_total clusters hold exactly the kinds of their class,\
 [dict size $spares] spare cells in all" $kind_errors

note ""
note "CELL COUNTS"
note "Standard cells of every threshold are counted, tie cells and the clock tree included, fill, tap and decap cells left out."
set cells [dict get $counts cells]
set slvt [dict get $counts slvt]
set all_cells [expr {$cells + [dict get $counts spare_cells]}]
set all_slvt [expr {$slvt + [dict get $counts spare_slvt]}]
proc share {part whole} {
  expr {$whole ? 100.0 * $part / $whole : 100.0}
}

# Utilization by two rules. The placement rule is that of the placement's
# area report and the target check: every cell but fill (taps included) and
# the macros, over the core. The free-core rule takes standard cells alone
# over the core less the macros with their halo.
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set halo_boxes {}
foreach box $macro_boxes {
  lassign $box x1 y1 x2 y2
  set macro_area [expr {$macro_area + ($x2 - $x1) * ($y2 - $y1)}]
  lassign $core_box cx1 cy1 cx2 cy2
  lappend halo_boxes [list [expr {max($x1 - $macro_halo, $cx1)}] [expr {max($y1 - $macro_halo, $cy1)}] \
    [expr {min($x2 + $macro_halo, $cx2)}] [expr {min($y2 + $macro_halo, $cy2)}]]
}
proc union_area {boxes} {
  set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set area 0.0
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    set spans {}
    foreach box $boxes {
      if {[lindex $box 0] <= $x1 && [lindex $box 2] >= $x2} {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set covered 0.0
    set reach -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y1 y2
      if {$y2 > $reach} {
        set covered [expr {$covered + $y2 - max($y1, $reach)}]
        set reach $y2
      }
    }
    set area [expr {$area + ($x2 - $x1) * $covered}]
  }
  return $area
}
set free_core [expr {$core_area - [union_area $halo_boxes]}]
set placed_without [expr {($design_area + $tap_area + $macro_area) / $core_area}]
set placed_with [expr {($design_area + $spare_area + $tap_area + $macro_area) / $core_area}]
set free_without [expr {$design_area / $free_core}]
set free_with [expr {($design_area + $spare_area) / $free_core}]
table {figure {without spares} {with spares}} [list \
  [list cells $cells $all_cells] \
  [list "SLVT cells" $slvt $all_slvt] \
  [list "SLVT share %" [fixed [share $slvt $cells] 2] [fixed [share $all_slvt $all_cells] 2]] \
  [list "cell area um2" [fixed $design_area] [fixed [expr {$design_area + $spare_area}]]] \
  [list "utilization %, placement rule" [fixed [expr {100 * $placed_without}] 2] [fixed [expr {100 * $placed_with}] 2]] \
  [list "utilization %, free-core rule" [fixed [expr {100 * $free_without}] 2] [fixed [expr {100 * $free_with}] 2]]]
note "core [fixed $core_area] um2, macros [fixed $macro_area] um2, taps [fixed $tap_area] um2,\
 core less macros with a $macro_halo um halo [fixed $free_core] um2"
note ""
result cells:slvt [expr {$all_cells > 0 && $all_slvt <= $max_slvt_share * $all_cells}] \
  "$all_slvt of $all_cells cells SLVT with spares, [fixed [share $all_slvt $all_cells] 2] %\
 ([fixed [share $slvt $cells] 2] % without), limit [fixed [expr {100 * $max_slvt_share}] 0] %"

# PLACE
# Places are compared in database units against the plan's lower left corner.
set missing {}
set masters {}
set moved {}
set turned {}
set loose {}
dict for {name cell} $plan_cells {
  if {![dict exists $spares $name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $name
      continue
    }
    dict set spares $name $inst
  }
  set inst [dict get $spares $name]
  set master_name [[$inst getMaster] getName]
  if {$master_name ne [dict get $cell master]} {
    lappend masters "$name is $master_name, planned [dict get $cell master]"
  }
  set box [$inst getBBox]
  set x [expr {round([dict get $cell x] * $dbu)}]
  set y [expr {round([dict get $cell y] * $dbu)}]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    lappend moved "$name at ([fixed [um [$box xMin]] 3], [fixed [um [$box yMin]] 3]),\
 planned ([fixed [dict get $cell x] 3], [fixed [dict get $cell y] 3])"
  }
  if {[$inst getOrient] ne [dict get $cell orient]} {
    lappend turned "$name in [$inst getOrient], planned [dict get $cell orient]"
  }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    lappend loose "$name is [$inst getPlacementStatus]"
  }
}
set added {}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {[string match spare_* $name] && ![dict exists $plan_cells $name]} {
    lappend added "$name ([[$inst getMaster] getName])"
  }
}
set planned [dict size $plan_cells]
result place:exists [expr {![llength $missing]}] "[expr {$planned - [llength $missing]}] of $planned planned cells found" $missing
result place:master [expr {![llength $masters]}] "[llength $masters] cells of another master than planned" $masters
result place:location [expr {![llength $moved]}] "[llength $moved] cells away from their planned place" $moved
result place:orient [expr {![llength $turned]}] "[llength $turned] cells in another orientation than planned" $turned
result place:status [expr {![llength $loose]}] "[llength $loose] cells not fixed (LOCKED or FIRM)" $loose
result place:added [expr {![llength $added]}] "[llength $added] instances named spare_* outside the plan" $added

# CONNECTIONS
proc is_tie {kind} {
  expr {$kind in {TIEHI TIELO}}
}

proc net_name {net} {
  expr {$net eq "NULL" ? "no net" : [plain_name [$net getName]]}
}

# A metal-only ECO names the spares that it used in its edit (use NAME).
# Each must have every input on a functional net, never on a tie, and drive
# a load; every other spare stays as planned.
set used_spares {}
set used_file [env_or_empty SPARE_REPORT_USED]
if {$used_file ne ""} {
  set file [open $used_file]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "use"} {
      lappend used_spares [lindex $line 1]
    }
  }
  close $file
  if {![llength $used_spares]} {
    error "spare report: $used_file names no used spare"
  }
}

set tie_errors {}
set output_errors {}
set used_errors {}
set used_rows {}
set logic_count 0
foreach name $used_spares {
  if {![dict exists $plan_cells $name] || ![dict exists $spares $name]} {
    lappend used_errors "$name is no spare of the plan"
    continue
  }
  set inst [dict get $spares $name]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set net_text [net_name $net]
    lappend connections "[[$iterm getMTerm] getName]=$net_text"
    if {$net eq "NULL"} {
      lappend used_errors "[pin_name $iterm] is open"
    } elseif {[$iterm isInputSignal] && [regexp {^spare_[a-z]+[0-9]+_(lo|hi)$} $net_text]} {
      lappend used_errors "[pin_name $iterm] is on the tie net $net_text"
    } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] < 2 && ![llength [$net getBTerms]]} {
      lappend used_errors "[pin_name $iterm] drives $net_text, which has no load"
    }
  }
  lappend used_rows [list $name [dict get $plan_cells $name kind] [dict get $plan_cells $name cluster] \
    [join $connections {, }]]
}
if {[llength $used_spares]} {
  puts $report "\nUsed spares\n"
  table {spare kind cluster connections} $used_rows
  result connections:used [expr {![llength $used_errors]}] \
    "[llength $used_spares] spares used by the edit, [llength $used_errors] faults (open pin, input on a tie, output without a load)" \
    $used_errors
}

dict for {name cell} $plan_cells {
  if {![dict exists $spares $name] || $name in $used_spares} {
    continue
  }
  set kind [dict get $cell kind]
  if {$kind eq "SDFH" || [is_tie $kind]} {
    continue
  }
  incr logic_count
  set inst [dict get $spares $name]
  set cluster [dict get $cell cluster]
  set tie [expr {[regexp {^NAND2(_SL)?$} $kind] ? "${cluster}_hi" : "${cluster}_lo"}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {[net_name $net] ne $tie} {
        lappend tie_errors "[pin_name $iterm] on [net_name $net], planned $tie"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [lmap load [$net getITerms] {expr {$load eq $iterm ? [continue] : [pin_name $load]}}]
      set ports [lmap bterm [$net getBTerms] {plain_name [$bterm getName]}]
      if {[llength $loads] || [llength $ports]} {
        lappend output_errors "[pin_name $iterm] drives [join [concat $loads $ports] {, }]"
      }
    }
  }
}
result connections:ties [expr {$logic_count > 0 && ![llength $tie_errors]}] \
  "[llength $tie_errors] inputs of $logic_count logic spares off their cluster's tie net (NAND2 on _hi, others on _lo)" \
  $tie_errors
result connections:outputs [expr {$logic_count > 0 && ![llength $output_errors]}] \
  "[llength $output_errors] of $logic_count logic spare outputs drive a load or port" $output_errors

# Each tie net is driven by its own tie cell alone and reaches only its
# cluster's spare inputs.
set net_errors {}
dict for {cluster data} $plan_clusters {
  foreach {suffix tie_cell pin} {lo tielo L hi tiehi H} {
    set net_name ${cluster}_$suffix
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      lappend net_errors "$net_name is missing"
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      set owner [plain_name [[$iterm getInst] getName]]
      if {[$iterm isOutputSignal] || [$iterm getIoType] eq "INOUT"} {
        lappend drivers [pin_name $iterm]
      } elseif {![dict exists $plan_cells $owner] || [dict get $plan_cells $owner cluster] ne $cluster || \
                [is_tie [dict get $plan_cells $owner kind]]} {
        lappend net_errors "$net_name reaches [pin_name $iterm], no spare input of $cluster"
      }
    }
    if {$drivers ne [list ${cluster}_$tie_cell/$pin]} {
      lappend net_errors "$net_name is driven by [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}],\
 planned ${cluster}_$tie_cell/$pin"
    }
    foreach bterm [$net getBTerms] {
      lappend net_errors "$net_name reaches port [plain_name [$bterm getName]]"
    }
  }
}
result connections:tie_nets [expr {![llength $net_errors]}] \
  "[expr {2 * [dict size $plan_clusters]}] tie nets checked, [llength $net_errors] faults" $net_errors

# SCAN CHAINS
# Buffers and inverters (BUF, HB, INV, CKINV) may stand on a chain, since
# repair puts inverter pairs on the flops' QN nets, and on the clock and
# scan enable, where they must come in even numbers.
proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || ([$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "CLOCK")} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walks from a net back to its source through the cells that the
# test allows, and returns the source (port NAME, pin ITERM, open or
# undriven), the inverters passed and the cells passed.
proc trace_back {net allowed} {
  set inverters 0
  set path {}
  while {1} {
    if {$net eq "NULL"} {
      return [list open "" $inverters $path]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [plain_name [$bterm getName]] $inverters $path]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return [list undriven [plain_name [$net getName]] $inverters $path]
    }
    set inst [$driver getInst]
    if {![$allowed $inst] || [llength $path] > 100} {
      return [list pin $driver $inverters $path]
    }
    if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
      incr inverters
    }
    lappend path [plain_name [$inst getName]]
    set net [input_of $inst]
  }
}

proc describe_source {source} {
  lassign $source kind object inverters path
  set through [expr {[llength $path] ? " through [llength $path] cells" : ""}]
  switch $kind {
    port {return "port $object$through"}
    pin {return "[pin_name $object] ([[[$object getInst] getMaster] getName])$through"}
    open {return "no net$through"}
    undriven {return "undriven net $object$through"}
  }
}

# Scan sinks of a net through buffers: scan inputs of flops, scan inputs of
# hardened blocks and scan output ports.
proc scan_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend sinks [list block $iterm]
        }
      } elseif {$pin eq "SI" && [is_scan_flop $inst]} {
        lappend sinks [list flop $iterm]
      } elseif {[is_repeater $inst]} {
        lappend queue [output_of $inst]
      }
    }
  }
  return $sinks
}

proc port_index {name} {
  regexp {\[(\d+)\]} $name -> index
  return $index
}

# Each chain is traced back from its scan output, where every net has one
# driver, so that a flop hanging off a chain as a dead end is not counted on it.
set chains {}
set chain_of {}
set chain_errors {}
set scan_outputs [lsort -command {apply {{a b} {expr {[port_index $a] - [port_index $b]}}}} \
  [lmap bterm [$block getBTerms] {expr {[string match scan_out* [$bterm getName]] ? [$bterm getName] : [continue]}}]]
foreach port $scan_outputs {
  set net [[$block findBTerm $port] getNet]
  set members {}
  set blocks {}
  set start ""
  set seen {}
  while {$start eq ""} {
    set source [trace_back $net is_repeater]
    lassign $source kind object
    if {$kind eq "port" && [string match scan_in* $object]} {
      set start $object
      break
    }
    if {$kind ne "pin"} {
      set start "[describe_source $source] after [llength $members] flops"
      break
    }
    set inst [$object getInst]
    set pin [[$object getMTerm] getName]
    if {[dict exists $seen $object]} {
      set start "a loop at [pin_name $object]"
      break
    }
    dict set seen $object 1
    if {[is_scan_flop $inst] && $pin eq "QN"} {
      set members [linsert $members 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_out* $pin]} {
      set blocks [linsert $blocks 0 [plain_name [$inst getName]]]
      set net [[$inst findITerm [string map {scan_out scan_in} $pin]] getNet]
    } else {
      set start "[describe_source $source] after [llength $members] flops"
    }
  }
  set spare_members [lmap inst $members {expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]}}]
  lappend chains [list $start $port [llength $members] $blocks $spare_members]
  if {![string match scan_in* $start]} {
    lappend chain_errors "$port traced back to $start"
    continue
  }
  set position 0
  foreach inst $members {
    incr position
    dict set chain_of [$inst getName] "$start -> $port, flop $position of [llength $members]"
  }
}
set flops_planned [llength [lsearch -all [lmap cell [dict values $plan_cells] {dict get $cell kind}] SDFH]]
set scan_flops 0
foreach inst $design_cells {
  incr scan_flops [is_scan_flop $inst]
}
set chained [tcl::mathop::+ 0 {*}[lmap chain $chains {lindex $chain 2}]]
note ""
note "SCAN CHAINS"
table {from to flops blocks {spare flops}} [lmap chain $chains {
  lassign $chain start port flops blocks spare_members
  list $start $port $flops [expr {[llength $blocks] ? [join $blocks " "] : "-"}] [llength $spare_members]
}]
note "Chains traced back from each scan output through buffers and inverters."
note "$chained flops on the chains, of $scan_flops design scan flops and $flops_planned spare flops."
result scan:chains [expr {[llength $scan_outputs] == $chain_count && ![llength $chain_errors]}] \
  "[expr {[llength $scan_outputs] - [llength $chain_errors]}] of [llength $scan_outputs] chains run from scan_in to scan_out,\
 $chain_count expected" $chain_errors

# SPARE FLOPS
set clock_errors {}
set enable_errors {}
set data_errors {}
set flop_errors {}
set flop_places {}
set flops 0
dict for {name cell} $plan_cells {
  if {[dict get $cell kind] ne "SDFH" || ![dict exists $spares $name]} {
    continue
  }
  incr flops
  set inst [dict get $spares $name]
  set cluster [dict get $cell cluster]
  foreach {pin port errors} {CLK clk clock_errors SE scan_en enable_errors} {
    set iterm [$inst findITerm $pin]
    set source [trace_back [$iterm getNet] is_repeater]
    if {[lindex $source 0] ne "port" || [lindex $source 1] ne $port || [lindex $source 2] % 2} {
      lappend $errors "$name/$pin from [describe_source $source], [lindex $source 2] inverters"
    }
  }
  set data [[$inst findITerm D] getNet]
  if {[net_name $data] ne "${cluster}_lo"} {
    lappend data_errors "$name/D on [net_name $data], planned ${cluster}_lo"
  }

  set faults {}
  set source [trace_back [[$inst findITerm SI] getNet] is_repeater]
  lassign $source kind object
  set from_flop [expr {$kind eq "pin" && [[$object getMTerm] getName] eq "QN" && [is_scan_flop [$object getInst]] && \
    [$object getInst] ne $inst}]
  set from_block [expr {$kind eq "pin" && [[[$object getInst] getMaster] isBlock] && \
    [string match scan_out* [[$object getMTerm] getName]]}]
  set from_port [expr {$kind eq "port" && [string match scan_in* $object]}]
  if {!($from_flop || $from_block || $from_port)} {
    lappend faults "SI from [describe_source $source]"
  }
  set sinks [scan_sinks [[$inst findITerm QN] getNet]]
  if {[llength $sinks] != 1} {
    lappend faults "QN reaches [llength $sinks] scan inputs or outputs"
  } elseif {[lindex $sinks 0 0] eq "flop" && [[lindex $sinks 0 1] getInst] eq $inst} {
    lappend faults "QN reaches its own SI"
  }
  if {![dict exists $chain_of [$inst getName]]} {
    lappend faults "on no chain from scan_in to scan_out"
  } else {
    lappend flop_places "$name: [dict get $chain_of [$inst getName]]"
  }
  if {[llength $faults]} {
    lappend flop_errors "$name: [join $faults {, }]"
  }
}
result flop:clock [expr {$flops > 0 && ![llength $clock_errors]}] \
  "[expr {$flops - [llength $clock_errors]}] of $flops spare flops clocked from port clk through buffers and inverters only" \
  $clock_errors
result flop:scan_enable [expr {$flops > 0 && ![llength $enable_errors]}] \
  "[expr {$flops - [llength $enable_errors]}] of $flops spare flops on port scan_en through buffers and inverters only" \
  $enable_errors
result flop:data [expr {$flops > 0 && ![llength $data_errors]}] \
  "[expr {$flops - [llength $data_errors]}] of $flops spare flops with D on their cluster's _lo net" $data_errors
result flop:chain [expr {$flops > 0 && ![llength $flop_errors]}] \
  "[expr {$flops - [llength $flop_errors]}] of $flops spare flops on a scan chain" [concat $flop_errors $flop_places]

# REACH
# Distances run between cell centres. A cell is left as soon as one spare
# lies within both the worst reach so far and the limit, since it can then
# neither set the worst reach nor exceed the limit. The plan is judged over
# every spare; after an ECO the reach of the spares left free is listed too.
set points {}
set free_points {}
dict for {name inst} $spares {
  lassign [centre $inst] x y
  set kind [kind_of [[$inst getMaster] getName]]
  dict lappend points $kind $x $y $name
  if {$name ni $used_spares} {
    dict lappend free_points $kind $x $y $name
  }
}
set targets {}
set control_targets {}
foreach inst $design_cells {
  if {![$inst isPlaced]} {
    continue
  }
  lassign [centre $inst] x y
  set name [plain_name [$inst getName]]
  lappend targets $x $y $name
  if {[regexp $control_units $name]} {
    lappend control_targets $x $y $name
  }
}

proc worst_reach {targets spare_points limit} {
  set worst -1.0
  set worst_cell ""
  set beyond {}
  foreach {x y name} $targets {
    set bound [expr {min($worst, $limit)}]
    set nearest 1e30
    foreach {px py spare} $spare_points {
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        if {$nearest <= $bound} {
          break
        }
      }
    }
    if {$nearest <= $bound} {
      continue
    }
    if {$nearest > $limit} {
      lappend beyond "$name ([format %.1f $x], [format %.1f $y]) [format %.2f $nearest] um"
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [list $name $x $y]
    }
  }
  list $worst $worst_cell $beyond
}

proc nearest_spare {spare_points x y} {
  set best ""
  set nearest 1e30
  foreach {px py spare} $spare_points {
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $spare
    }
  }
  return $best
}

note ""
note "REACH"
note "Manhattan distance between cell centres from each placed design cell to the nearest spare of each kind."
note "A kind without a threshold suffix counts LVT spares alone."
set reach_rows {}
set reach_kinds [lmap kind $plain_kinds {list $kind $targets $reach_limit "design cells"}]
if {$level eq "top"} {
  foreach kind $control_kinds {
    lappend reach_kinds [list $kind $control_targets $control_reach_limit "control unit cells"]
  }
}
foreach item $reach_kinds {
  lassign $item kind cells limit scope
  set count [expr {[llength $cells] / 3}]
  if {![dict exists $points $kind] || $count == 0} {
    result reach:$kind 0 "[expr {[dict exists $points $kind] ? "no placed $scope found" : "no spare of this kind"}]"
    lappend reach_rows [list $kind $scope $count - - - $limit]
    continue
  }
  lassign [worst_reach $cells [dict get $points $kind] $limit] worst worst_cell beyond
  lassign $worst_cell cell x y
  set spare [nearest_spare [dict get $points $kind] $x $y]
  result reach:$kind [expr {![llength $beyond]}] \
    "worst [fixed $worst 2] um at $cell ([fixed $x], [fixed $y]) to $spare,\
 [llength $beyond] of $count $scope beyond $limit um" $beyond
  lappend reach_rows [list $kind $scope $count [fixed $worst 2] $cell [llength $beyond] $limit]
}
table {kind {measured over} cells {worst um} {set by} beyond {limit um}} $reach_rows

# Left for a later change: the reach of the spares that the edit did not use.
if {[llength $used_spares]} {
  note "Reach of the spares left free by the edit, for the capacity that remains (not judged)."
  set free_rows {}
  foreach item $reach_kinds {
    lassign $item kind cells limit scope
    if {![dict exists $free_points $kind] || ![llength $cells]} {
      lappend free_rows [list $kind $scope - - - $limit]
      continue
    }
    lassign [worst_reach $cells [dict get $free_points $kind] $limit] worst worst_cell beyond
    lappend free_rows [list $kind $scope [fixed $worst 2] [lindex $worst_cell 0] [llength $beyond] $limit]
  }
  table {kind {measured over} {worst um} {set by} beyond {limit um}} $free_rows
}
if {$level eq "slice"} {
  skip reach:control "the slice has no control units, so the control kinds ([join $control_kinds {, }]) are measured at the top only"
}

# CAPACITY
# Spares that a change can use in each region, and the setup slack of the
# registers within reach of the region's clusters.
set register_slack {}
if {$timed} {
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $spef
  set scale [expr {[sta::unit_scale time] / 1e-12}]
  foreach pin [all_registers -data_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && abs($slack) < 1e20} {
      dict set register_slack [$iterm getInst] [expr {$slack * $scale}]
    }
  }
}
set registers {}
foreach inst $design_cells {
  if {[$inst isPlaced] && [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
set capacity_kinds [concat $plain_kinds [expr {$level eq "top" ? $control_kinds : {}}]]
set rows {}
foreach region $regions {
  set centres {}
  dict for {name cluster} $plan_clusters {
    if {[dict get $cluster region] eq $region} {
      lappend centres [dict get $cluster x] [dict get $cluster y]
    }
  }
  set available {}
  dict for {name cell} $plan_cells {
    if {[dict get $cell region] eq $region && [dict exists $spares $name]} {
      dict incr available [dict get $cell kind]
    }
  }
  set limit [expr {$region eq "ctrl" ? $control_reach_limit : $reach_limit}]
  set in_reach 0
  set worst ""
  set worst_register "-"
  foreach inst $registers {
    lassign [centre $inst] x y
    set near 0
    foreach {cx cy} $centres {
      if {abs($cx - $x) + abs($cy - $y) <= $limit} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    incr in_reach
    if {[dict exists $register_slack $inst]} {
      set slack [dict get $register_slack $inst]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_register [plain_name [$inst getName]]
      }
    }
  }
  set row [list $region [expr {[llength $centres] / 2}]]
  foreach kind $capacity_kinds {
    lappend row [expr {[dict exists $available $kind] ? [dict get $available $kind] : 0}]
  }
  lappend row $in_reach [expr {!$timed ? "not timed" : ($worst eq "" ? "none" : [fixed $worst])}] $worst_register
  lappend rows $row
}
note ""
note "CAPACITY"
table [concat region clusters $capacity_kinds {registers {worst setup slack ps} register}] $rows
if {$timed} {
  set worst_setup [expr {[sta::worst_slack_cmd max] / 1e-12}]
  note "Timing read with the libraries of SPARE_REPORT_LIBS, $sdc and $spef."
  note "The level's worst setup slack is [fixed $worst_setup] ps."
  result capacity:timing [expr {[dict size $register_slack] > 0}] \
    "setup slack of [dict size $register_slack] register D pins read from $spef"
} else {
  skip capacity:timing "no timing inputs given (SPARE_REPORT_SPEF, SPARE_REPORT_LIBS, SPARE_REPORT_SDC), so the capacity table has no slack"
}

finish "[dict get $tally PASS] passed, [dict get $tally FAIL] failed, [dict get $tally SKIP] skipped"
