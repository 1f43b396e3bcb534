set block [ord::get_db_block]
set slice_chains 4
set own_chains 4

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# Disconnects a tied input, and removes the tie cell once it drives nothing.
proc free_input {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set name "scan_[string map {\\ "" / _ . _ \[ _ \] _ \$ _} [$inst getName]]"
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A scan output port gets the chain's last net in place of its tie-low driver.
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set inst [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# SLICE CHAINS
# The RTL chains each pair on its own ports: scan_in[4p+k] into the west
# slice, across the spine into the east slice, and out on scan_out[4p+k].
# Only the wiring is checked here.
for {set pair 0} {$pair < 4} {incr pair} {
  set west [$block findInst u_slice_l$pair]
  set east [$block findInst u_slice_r$pair]
  for {set k 0} {$k < $slice_chains} {incr k} {
    set chain [expr {$slice_chains * $pair + $k}]
    set links [list \
      [port_net "scan_in\[$chain\]"] [[$west findITerm "scan_in\[$k\]"] getNet] \
      [[$west findITerm "scan_out\[$k\]"] getNet] [[$east findITerm "scan_in\[$k\]"] getNet] \
      [[$east findITerm "scan_out\[$k\]"] getNet] [port_net "scan_out\[$chain\]"]]
    foreach {from to} $links {
      if {$from eq "NULL" || $from ne $to} {
        error "slice chain $chain is not wired through pair $pair as the RTL has it"
      }
    }
  }
}
puts "slice chains: [expr {4 * $slice_chains}] checked"

# OWN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
    lappend flops $inst
  }
}

# Follows a flop's output through at most one buffer or inverter to the flop it feeds.
proc next_flop {flop} {
  set net [[$flop findITerm QN] getNet]
  set through {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend through [$iterm getInst]
    }
  }
  foreach inst $through {
    if {[$inst findITerm SI] ne "NULL"} {
      return $inst
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        foreach load [[$out getNet] getITerms] {
          set reader [$load getInst]
          if {[$load isInputSignal] && [$reader findITerm SI] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
            return $reader
          }
        }
      }
    }
  }
  return ""
}

# RESET SYNCHRONIZER
# Its registers stay together and in order on one chain, so the first stage
# feeds only the second, in shift as in function.
set synchronizer {}
foreach iterm [[port_net rst_n] getITerms] {
  set inst [$iterm getInst]
  if {[$inst findITerm SI] ne "NULL"} {
    set synchronizer [list $inst]
  }
}
if {[llength $synchronizer] != 1} {
  error "rst_n reaches [llength $synchronizer] flops directly, expected the synchronizer's first stage"
}
while {[llength $synchronizer] < 3} {
  set next [next_flop [lindex $synchronizer end]]
  if {$next eq ""} {
    break
  }
  lappend synchronizer $next
}
puts "synchronizer: [lmap inst $synchronizer {$inst getName}]"

# ORDER BY LOCATION
# Bands 5.4 um tall from north to south, alternately east and west, then the
# list is cut into equal chains.
set band [expr {round(5.4 * [$block getDefUnits])}]
set keyed {}
foreach flop $flops {
  if {$flop in [lrange $synchronizer 1 end]} {
    continue
  }
  lassign [$flop getLocation] x y
  set row [expr {-($y / $band)}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $flop]
}
set ordered {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  set flop [lindex $entry 2]
  if {$flop eq [lindex $synchronizer 0]} {
    lappend ordered {*}$synchronizer
  } else {
    lappend ordered $flop
  }
}

set flop_count [llength $ordered]
set per_chain [expr {int(ceil($flop_count / double($own_chains)))}]
for {set c 0} {$c < $own_chains} {incr c} {
  set chain [expr {$slice_chains * 4 + $c}]
  set members [lrange $ordered [expr {$c * $per_chain}] [expr {($c + 1) * $per_chain - 1}]]
  set net [port_net "scan_in\[$chain\]"]
  foreach flop $members {
    set scan_input [$flop findITerm SI]
    free_input $scan_input
    $scan_input connect $net
    set net [output_net [$flop findITerm QN]]
  }
  drive_port "scan_out\[$chain\]" $net
  puts "chain $chain: [llength $members] flops"
}
