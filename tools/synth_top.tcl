# gatesyn tools/synth_top.tcl OUT_DIR SLICE_LIB THREADS SDC RTL..
lassign $argv out_dir slice_lib threads sdc
set rtl_files [lrange $argv 4 end]

# LIBRARIES
# All three thresholds are open. The placement report counts the SLVT share,
# which must stay at most 35% of cells.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
}
set libs [lsort -unique $libs]

# Plain flops only as DFFHQN, which the floorplan step swaps for SDFH; no latches,
# no asynchronous flops and no scan cells yet.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
read_liberty -dont_use $dont_use {*}$libs
read_liberty $slice_lib

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set_thread_count $threads

# SETTINGS
# Registers keep their names and polarity, so the equivalence check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -per_port

# The pair stations are built whole and written flat under their own path,
# so the floorplan can fence each one at its pair by name.
set_keep_hierarchy top_pair_station
read_slang -top map_engine {*}$rtl_files

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# Synthesis aims past the layout's 5% late derate, for the wires across the
# spine and the scan muxes that layout adds.
set synthesis_late_derate 1.18
set_timing_derate -late $synthesis_late_derate -cell_delay
set_timing_derate -late $synthesis_late_derate -net_delay

# SYNTHESIS
file mkdir $out_dir/synth_stages
synthesize -effort high -stages $out_dir/synth_stages

# RESULTS
file mkdir $out_dir/reports
report_results > $out_dir/reports/1_synth_results.txt
report_cell_usage > $out_dir/reports/1_synth_cells.txt
report_estimate -path_count 4 > $out_dir/reports/1_synth_estimate.txt
report_checks -path_count 10 > $out_dir/reports/1_synth_paths.txt
write_netlist -flat -paths $out_dir/1_synth.v
