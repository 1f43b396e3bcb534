# SCAN STITCH
# Four chains by location, after the first global placement. The flops are
# split into four bands by height, and each band is walked in an even number
# of strips, east then west, so that every chain starts and ends near the
# scan pins on the west edge. SDFH has only QN, so the chains invert.
set block [ord::get_db_block]
set chain_count 4
set strip_height 3.0
set dbu [$block getDbUnitsPerMicron]

# Flops whose name matches are first stages of a synchronizer; no chain ends
# on one, since its QN would then also drive a port.
set sync_first_stage {*.chain?0?*}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      error "scan stitch: [$inst getName] is not placed"
    }
    lappend flops [list {*}[centre $inst] $inst]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan stitch: only $flop_count scan flops"
}

# CHAIN ORDER
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $flops $first $last]
  set band_height [expr {([lindex $band end 1] - [lindex $band 0 1]) / double($dbu)}]
  set strips [expr {max(2, 2 * round($band_height / (2.0 * $strip_height)))}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set strip_flops [lrange $band [expr {$strip * [llength $band] / $strips}] \
      [expr {($strip + 1) * [llength $band] / $strips - 1}]]
    if {$strip % 2} {
      lappend order {*}[lsort -integer -decreasing -index 0 $strip_flops]
    } else {
      lappend order {*}[lsort -integer -index 0 $strip_flops]
    }
  }
  set order [lmap flop $order {lindex $flop 2}]

  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [string match $sync_first_stage [string map {\\ {}} [[lindex $order $end] getName]]]} {
    set order [lreplace $order [expr {$end - 1}] $end [lindex $order $end] [lindex $order [expr {$end - 1}]]]
    incr end -1
  }
  if {[string match $sync_first_stage [string map {\\ {}} [[lindex $order end] getName]]]} {
    error "scan stitch: chain $chain can only end on a synchronizer"
  }
  lappend chains $order
}

# SCAN OUT DRIVERS
# The ports are tied low in the RTL. Their drivers go, and tie cells that are
# left without a load go with them.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "scan stitch: scan_out\[$chain\] has a load"
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master]} {
      error "scan stitch: scan_out\[$chain\] is driven by $master"
    }
    set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? [$pin getNet] : [continue]}}]
    odb::dbInst_destroy $driver
    foreach input $inputs {
      if {$input eq "NULL" || [llength [$input getITerms]] != 1} {
        continue
      }
      set tie [[lindex [$input getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $input
      }
    }
  }
  $bterm disconnect
  odb::dbNet_destroy $net
}

# STITCH
# Each chain enters and leaves through a buffer beside its pins, of the
# master that the caller gives in port_buffer_master.
proc port_buffer {block port input output} {
  set buffer [odb::dbInst_create $block $::port_buffer_master [string map {[ "" ] ""} $port]_buffer]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
}

set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [odb::dbNet_create $block "scan_in${chain}_buffered"]
  port_buffer $block "scan_in\[$chain\]" [port_net $block "scan_in\[$chain\]"] $previous
  set index 0
  foreach flop [lindex $chains $chain] {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_$index"]
      $output connect $previous
    }
    incr index
  }
  port_buffer $block "scan_out\[$chain\]" $previous [port_net $block "scan_out\[$chain\]"]
  lappend report "chain $chain: [llength [lindex $chains $chain]] flops"
}
puts "scan stitch: $flop_count flops on $chain_count chains"
puts [join $report \n]
