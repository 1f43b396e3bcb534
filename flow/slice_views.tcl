set build $::env(SLICE_BUILD)
set stage $::env(SLICE_VIEW_STAGE)
set view $::env(SLICE_VIEW)
set views_dir $build/views
# The top reads the views while it runs, so each is written in views_dir and
# then renamed over the old one in a single step.

# DATABASE
# Each timing view is written in a session with only its own corner's
# libraries, since a session with several corners gives every view the slow
# clock-to-output.
foreach lib $::env(SLICE_VIEW_LIBS) {
  read_liberty $lib
}
read_db $build/$stage.odb
set block [ord::get_db_block]

if {$view eq "lef"} {
  # ABSTRACT
  # The top crosses the slice on M6 and M7 only, so M1 to M5 are closed over
  # the whole die, whether the slice uses them yet or not. The pins stay open
  # on M4 and the supply pins on M5.
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  file mkdir $views_dir
  write_abstract_lef -bloat_occupied_layers $views_dir/map_slice.lef
  file rename -force $views_dir/map_slice.lef $build/map_slice.lef
  exit
}

# VIEW CONSTRAINTS
# The view's arcs must not count a driving cell, which the top supplies with
# its own nets, and they must hold both modes, since one Liberty serves the
# top's func and shift timing. The lines that set the driver or fix scan_en
# are therefore left out of the copy read here.
file mkdir $views_dir
set source [open $::env(SLICE_SDC)]
set lines [split [read $source] \n]
close $source
set view_sdc $views_dir/map_slice_view.sdc
set copy [open $view_sdc w]
puts $copy "# Written by flow/slice_views.tcl from $::env(SLICE_SDC)."
foreach line $lines {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)\s} $line]} {
    puts $copy $line
  }
}
close $copy

if {$stage ne "4_place"} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "4_place"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# TIMING VIEW
write_timing_model -library_name map_slice_$view -cell_name map_slice $views_dir/map_slice_$view.lib
file rename -force $views_dir/map_slice_$view.lib $build/map_slice_$view.lib
