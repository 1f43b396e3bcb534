# Takes the first spare flop off its scan chain: the loads of its QN net move
# to the net on its SI, so that the chain runs past it. The spare report must
# fail flop:chain.
read_db $::env(SPARE_CASE_DB)
set block [ord::get_db_block]

set flop ""
foreach name [lsort [lmap inst [$block getInsts] {expr {[string match spare_*_flop [$inst getName]] ? [$inst getName] : [continue]}}]] {
  set inst [$block findInst $name]
  set scan_in [[$inst findITerm SI] getNet]
  set scan_out [[$inst findITerm QN] getNet]
  if {$scan_in ne "NULL" && $scan_out ne "NULL"} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "spare_off_chain: no spare flop with nets on SI and QN"
}

foreach iterm [$scan_out getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $scan_in
  }
}
foreach bterm [$scan_out getBTerms] {
  $bterm disconnect
  $bterm connect $scan_in
}
puts "case: [$flop getName] off its chain, [$scan_in getName] now drives the loads of [$scan_out getName]"

write_db $::env(SPARE_CASE_OUT)
