lassign $argv top out_dir threads sdc macro_libs   ;# macro_libs is one word of Liberty files
set rtl_files [lrange $argv 5 end]

set_thread_count $threads

# The slice's synthesis for the 1.3 GHz grade. It differs from tools/synth.tcl
# only in its thresholds: SLVT joins RVT and LVT, since the grade's late paths
# need it (the grade note), and its share of cells is held under 35% by the
# target check.

# LIBRARIES
# RVT goes first and sets the time unit. LVT and SLVT are mixed in for late
# paths.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]]
  }
}

# Flops map to DFFHQN only, in RVT, because the floorplan swaps each of them
# for its SDFH twin. DFFHQx4 has no scan twin, and nothing else sequential is
# wanted: latches, negative-edge and asynchronous flops have no scan cell.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
  DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL
}
read_liberty -dont_use $dont_use {*}$cell_libs
foreach lib $macro_libs {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lib $macro_libs {
  set lef $platform/lef/[file rootname [file tail $lib]].lef
  if {[file exists $lef]} {
    read_lef $lef
  }
}

# DESIGN RULES
# Registers keep their names and values so that the equivalence check and the
# sign-off RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_slang -top $top {*}$rtl_files

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
file mkdir $out_dir/synth_stages
synthesize -stages $out_dir/synth_stages

# REPORTS
report_results > $out_dir/reports/1_synth_results.txt
report_cell_usage -flat > $out_dir/reports/1_synth_cells.txt
report_estimate -path_count 5 > $out_dir/reports/1_synth_estimate.txt
report_checks -path_count 5 > $out_dir/reports/1_synth_paths.txt

write_netlist $out_dir/1_synth.v
