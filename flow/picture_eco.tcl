# ECO PICTURE
# Draws the window PICTURE_AREA (um) of a routed DEF with the standard cells
# named by the patterns in PICTURE_GATES in red, the wires of the nets listed in
# the file PICTURE_NETS in cyan, and every other standard cell as a grey
# outline. The display controls need a window, so run it with openroad -gui
# and QT_QPA_PLATFORM=offscreen.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Cells as outlines
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Shape Types/Pin Names" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Rerouted nets
# Once any net is focused, only focused nets are drawn, so the rest of the
# wiring drops out. Every layer gets one colour.
set channel [open $::env(PICTURE_NETS) r]
set net_names [split [string trim [read $channel]] "\n"]
close $channel
gui::set_display_controls "Layers/*" color "#00e5ff"
foreach name $net_names {
  gui::focus_net [$block findNet $name]
}

# New gates
# Highlights are drawn at a fixed partial opacity, too faint for a cell two
# pixels tall. The gates are also selected, which outlines them opaque, and
# highlighted in two groups (magenta, then red) to deepen the red.
foreach pattern $::env(PICTURE_GATES) {
  select -type Inst -name $pattern
  select -type Inst -name $pattern -highlight 3
  select -type Inst -name $pattern -highlight 4
}

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
save_image -area $::env(PICTURE_AREA) -width $width $::env(PICTURE_PNG)
