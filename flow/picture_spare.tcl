# SPARE PICTURE
# Draws the die of a DEF with its macros, regions and blockages, and the
# cells named by the pattern PICTURE_GATES in red. The display controls need
# a window, so run it with openroad -gui and QT_QPA_PLATFORM=offscreen.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# The wiring is left out, so that a cluster of a few pixels stays visible.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false

# Marked cells
# A pattern that matches nothing would give a picture without marks.
set names [lmap inst [$block getInsts] {$inst getName}]
set marked [llength [lsearch -all -glob $names $::env(PICTURE_GATES)]]
if {!$marked} {
  error "picture_spare: no cell matches $::env(PICTURE_GATES)"
}
puts "picture_spare: $marked cells match $::env(PICTURE_GATES)"

# Highlights are drawn at a fixed partial opacity, so the cells are also
# selected and highlighted in two groups, as in the ECO picture.
select -type Inst -name $::env(PICTURE_GATES)
select -type Inst -name $::env(PICTURE_GATES) -highlight 3
select -type Inst -name $::env(PICTURE_GATES) -highlight 4

# Without a window the viewer has no area of its own, so the die is named.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 640}]
save_image -area $area -width $width $::env(PICTURE_PNG)
