# LAYOUT PICTURE
# Draws a DEF to a PNG with the LEFs in PICTURE_LEFS. PICTURE_HIDE names
# layers to leave out (the supply mesh) and PICTURE_AREA a window in um.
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
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 640}]
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  lappend options -area $::env(PICTURE_AREA)
}
save_image {*}$options -width $width $::env(PICTURE_PNG)
