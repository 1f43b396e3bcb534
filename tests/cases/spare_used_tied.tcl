# Moves input A of the first spare that the edit uses back onto its
# cluster's _lo net. The spare report must fail connections:used.
read_db $::env(SPARE_CASE_DB)
set block [ord::get_db_block]

set name ""
set file [open $::env(SPARE_CASE_USED)]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "use"} {
    set name [lindex $line 1]
    break
  }
}
close $file
if {$name eq ""} {
  error "spare_used_tied: $::env(SPARE_CASE_USED) names no used spare"
}
regexp {^(spare_[a-z]+[0-9]+)_} $name -> cluster
set low [$block findNet ${cluster}_lo]
set inst [$block findInst $name]
if {$low eq "NULL" || $inst eq "NULL"} {
  error "spare_used_tied: no spare $name or net ${cluster}_lo"
}
set pin [$inst findITerm A]
set old [$pin getNet]

foreach object [list $inst $low $old] {
  $object setDoNotTouch 0
}
$pin disconnect
$pin connect $low
puts "case: $name/A moved from [$old getName] onto ${cluster}_lo"

write_db $::env(SPARE_CASE_OUT)
