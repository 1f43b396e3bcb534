# Moves op0_valid from the west edge to the north edge on M5, a layout that
# the floorplan check must refuse.
foreach lef $::env(SLICE_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm op0_valid]
foreach pin [$bterm getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
set x [expr {([$die xMin] + [$die xMax]) / 2 / 48 * 48 + 12}]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] [expr {$x - 12}] [expr {[$die yMax] - 400}] \
  [expr {$x + 12}] [$die yMax]
$pin setPlacementStatus FIRM

write_def $::env(CHECK_OUT)
