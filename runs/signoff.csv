name,figure,value
map_slice,bench_fa_latency_cycles,13
map_slice,bench_ops_per_cycle,1.9952
map_slice,bench_sr_latency_cycles,15
map_slice,bench_steady_end_ns,3569.4
map_slice,bench_steady_start_ns,237.4
map_slice,cell_area_um2,3094.37
map_slice,core_area_um2,8841.17
map_slice,die_area_um2,9276.82
map_slice,excepted_endpoints,0
map_slice,exceptions,2
map_slice,hold_slack_ns,0.006355
map_slice,period_ns,0.833
map_slice,power_mw,16.7192
map_slice,setup_slack_ns,0.026373
map_slice,synth_cells,14649
map_slice,timed_endpoints,17242
map_slice,wire_length_um,199183
