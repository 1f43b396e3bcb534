# Moves the first spare inverter three sites east, keeping it fixed. The
# spare report must fail place:location.
read_db $::env(SPARE_CASE_DB)
set block [ord::get_db_block]

set name [lindex [lsort [lmap inst [$block getInsts] {expr {[string match spare_*_inv0 [$inst getName]] ? [$inst getName] : [continue]}}]] 0]
if {$name eq ""} {
  error "spare_moved: no spare inverter"
}
set inst [$block findInst $name]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 3 * $site}] $y
$inst setPlacementStatus $status
puts "case: $name moved from $x to [expr {$x + 3 * $site}] in x"

write_db $::env(SPARE_CASE_OUT)
