# Ties input B of the first spare NAND2 low, on its cluster's _lo net in
# place of _hi. The spare report must fail connections:ties.
read_db $::env(SPARE_CASE_DB)
set block [ord::get_db_block]

set name [lindex [lsort [lmap inst [$block getInsts] {expr {[string match spare_*_nand0 [$inst getName]] ? [$inst getName] : [continue]}}]] 0]
if {$name eq ""} {
  error "spare_retied: no spare NAND2"
}
set cluster [regsub {_nand0$} $name ""]
set low [$block findNet ${cluster}_lo]
if {$low eq "NULL"} {
  error "spare_retied: no net ${cluster}_lo"
}
set inst [$block findInst $name]
set high [[$inst findITerm B] getNet]

# The spares and their tie nets are dont_touch, which refuses the edit.
foreach object [list $inst $low $high] {
  $object setDoNotTouch 0
}
set pin [$inst findITerm B]
$pin disconnect
$pin connect $low
foreach object [list $inst $low $high] {
  $object setDoNotTouch 1
}
puts "case: $name/B moved onto ${cluster}_lo"

write_db $::env(SPARE_CASE_OUT)
