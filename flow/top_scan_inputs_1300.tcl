# SCAN INPUT CHAINS
# The nets and buffers from the scan input port of chain CHAIN to its west
# slice pin, walked through the single buffer that loads each net.
proc scan_input_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set nets {}
  set buffers {}
  while {$net ne "NULL"} {
    lappend nets $net
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "scan input chain $chain: net [$net getName] has [llength $loads] loads"
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend buffers $inst
    set net [[$inst findITerm Y] getNet]
  }
  return [list $nets $buffers]
}

# Holds every net and buffer of the slices' input chains, so that no repair
# buffers or resizes them.
proc hold_scan_inputs {} {
  set nets {}
  set buffers {}
  for {set chain 0} {$chain < 16} {incr chain} {
    lassign [scan_input_chain $chain] chain_nets chain_buffers
    lappend nets {*}[lmap net $chain_nets {$net getName}]
    lappend buffers {*}[lmap inst $chain_buffers {$inst getName}]
  }
  set_dont_touch [get_nets $nets]
  set_dont_touch [get_cells $buffers]
  return [list $nets $buffers]
}
