# LAYOUT PICTURE
# Draws a DEF to a PNG with the LEFs in PICTURE_LEFS. PICTURE_HIDE names
# layers to leave out (the supply mesh), PICTURE_AREA a window in um, and
# PICTURE_ONLY a pattern of the standard cells to draw.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Display settings go with the image, since the controls need a window.
set options [list -display_option [list Instances/Physical/* false]]
if {[info exists ::env(PICTURE_HIDE)]} {
  foreach layer $::env(PICTURE_HIDE) {
    lappend options -display_option [list Layers/$layer false]
  }
}
# Selection needs a window too, so other cells are dropped from the picture's
# copy instead.
if {[info exists ::env(PICTURE_ONLY)] && $::env(PICTURE_ONLY) ne ""} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match $::env(PICTURE_ONLY) [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 640}]
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  lappend options -area $::env(PICTURE_AREA)
}
save_image {*}$options -width $width $::env(PICTURE_PNG)
