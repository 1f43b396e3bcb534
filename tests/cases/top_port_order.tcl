# Moves response 0's valid pin into request 0's span, a pin order that the
# top floorplan check must refuse.
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set valid [lindex [[$block findBTerm rsp0_valid] getBPins] 0]
set request [lindex [[$block findBTerm {req0_data[40]}] getBPins] 0]
set valid_box [lindex [$valid getBoxes] 0]
set request_box [lindex [$request getBoxes] 0]
set shift [expr {[$request_box xMin] - [$valid_box xMin]}]
set layer [$valid_box getTechLayer]
set x1 [expr {[$valid_box xMin] + $shift}]
set x2 [expr {[$valid_box xMax] + $shift}]
set y1 [$valid_box yMin]
set y2 [$valid_box yMax]
odb::dbBox_destroy $valid_box
odb::dbBox_create $valid $layer $x1 $y1 $x2 $y2

write_def $::env(CHECK_OUT)
