# Setup and hold at the inputs that a metal-only edit moved, through a moved
# gate input to its register, one corner a session, on a routed top with its
# extracted parasitics.
set corner $::env(METAL_PATHS_CORNER)
foreach lib $::env(METAL_PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(METAL_PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(METAL_PATHS_SDC)
read_spef $::env(METAL_PATHS_SPEF)

# MOVED LOADS
set loads {}
set file [open $::env(METAL_PATHS_EDIT)]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "move_load"} {
    lappend loads [lrange $line 1 2]
  }
}
close $file
if {![llength $loads]} {
  error "metal_paths: $::env(METAL_PATHS_EDIT) moves no load"
}

# SLACK
set block [ord::get_db_block]
set out [open $::env(METAL_PATHS_OUT) w]
set worst_setup 1e9
set worst_hold 1e9
foreach load $loads {
  lassign $load name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal_paths: no instance $name"
  }
  set sta_pin [sta::db_to_sta_pin [$inst findITerm $pin]]
  set where -to
  if {![[$inst getMaster] isSequential]} {
    set where -through
  }
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths $where $sta_pin -path_delay $delay]
    if {![llength $paths]} {
      error "metal_paths: no timed $delay path to $name/$pin"
    }
    lappend slacks [sta::time_sta_ui [[lindex $paths 0] slack]]
  }
  lassign $slacks setup hold
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts $out [format "%-48s setup %7.1f  hold %7.1f" $name/$pin $setup $hold]
}
puts $out [format "worst at %s over %d moved inputs: setup %.1f ps, hold %.1f ps" \
  $corner [llength $loads] $worst_setup $worst_hold]
close $out
