# REROUTED NETS
# Compares the NETS sections of two routed DEFs of one design and writes the
# names of the nets whose routing text differs, one a line, new nets
# included. Removed nets have no wires left to draw and are only counted.
# Usage: tclsh flow/rerouted_nets.tcl BEFORE.def AFTER.def NETS.txt
lassign $argv before_def after_def nets_file

# Routing of each net
# The wires are the net's text from its first ROUTED keyword to the closing
# semicolon. Connections and attributes are left out, so a pin moved to
# another net counts only when the wires change too.
proc read_routing {def_file} {
  set routing [dict create]
  set channel [open $def_file r]
  set in_nets 0
  set net ""
  set text ""
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {!$in_nets} {
      if {[string match "NETS *" $line]} {
        set in_nets 1
      }
      continue
    }
    if {$line eq "END NETS"} {
      break
    }
    if {$net eq ""} {
      set net [lindex [split $line " "] 1]
      set text ""
      set start [string first "+ ROUTED" $line]
      if {$start >= 0} {
        set text [string range $line $start end]
      }
    } elseif {$text ne ""} {
      append text " " $line
    } else {
      set start [string first "+ ROUTED" $line]
      if {$start >= 0} {
        set text [string range $line $start end]
      }
    }
    if {[string index $line end] eq ";"} {
      dict set routing $net $text
      set net ""
    }
  }
  close $channel
  return $routing
}

set before [read_routing $before_def]
set after [read_routing $after_def]

set changed {}
dict for {net text} $after {
  if {![dict exists $before $net] || [dict get $before $net] ne $text} {
    lappend changed $net
  }
}
set removed 0
foreach net [dict keys $before] {
  if {![dict exists $after $net]} {
    incr removed
  }
}

set channel [open $nets_file w]
puts $channel [join [lsort $changed] "\n"]
close $channel
puts "nets routed again: [llength $changed] with wires, $removed removed, [expr {[llength $changed] + $removed}] in all"
