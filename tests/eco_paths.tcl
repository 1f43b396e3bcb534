# Slack at the register inputs that the ECO changed, one corner a session:
# setup at SS, hold at FF, on a routed top with its extracted parasitics.
set corner $::env(ECO_PATHS_CORNER)
foreach lib $::env(ECO_PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_PATHS_SDC)
read_spef $::env(ECO_PATHS_SPEF)
source $::env(ECO_PATHS_EDIT)

set delay [expr {$corner eq "SS" ? "max" : "min"}]
set block [ord::get_db_block]
set out [open $::env(ECO_PATHS_OUT) w]
set worst 1e9
set count 0
foreach move $eco_reconnect {
  lassign $move name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_paths: no register $name"
  }
  set paths [find_timing_paths -to [sta::db_to_sta_pin [$inst findITerm $pin]] -path_delay $delay]
  if {![llength $paths]} {
    error "eco_paths: no timed path to $name/$pin"
  }
  set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
  set worst [expr {min($worst, $slack)}]
  incr count
  puts $out [format "%-48s %8.1f" $name $slack]
}
puts $out [format "worst %s slack at %s over %d changed register inputs: %.1f ps" \
  [expr {$delay eq "max" ? "setup" : "hold"}] $corner $count $worst]
close $out
