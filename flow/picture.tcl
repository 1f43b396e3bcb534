# LAYOUT PICTURE
# Draws a DEF to a PNG for the README, with the LEFs in PICTURE_LEFS.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 640 $::env(PICTURE_PNG)
