# Cuts the first slice of chain 0 off the buffers that hold repair put onto
# scan_in[0] in the routed top, which the top floorplan check must refuse.
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[0]}] getNet]
set buffers 0
while {1} {
  set target {}
  set next {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [[$iterm getMTerm] getName] eq {scan_in[0]}} {
      set target $iterm
    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          set next [$output getNet]
        }
      }
    }
  }
  if {$target ne {} || $next eq {} || $next eq "NULL"} {
    break
  }
  set net $next
  incr buffers
}
if {$target eq {} || $buffers == 0} {
  puts "top_scan_hold_break: no buffered scan_in\[0\] into a slice ($buffers buffers)"
  exit 1
}
puts "top_scan_hold_break: [[$target getInst] getName] scan_in\[0\] cut after $buffers buffers"
$target disconnect

write_def $::env(CHECK_OUT)
