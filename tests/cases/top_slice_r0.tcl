# Turns the west slice of pair 1 to R0 in place, a layout that the top
# floorplan check must refuse.
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set inst [[ord::get_db_block] findInst u_slice_l1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM

write_def $::env(CHECK_OUT)
