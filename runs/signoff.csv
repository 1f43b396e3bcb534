name,figure,value
map_engine,bench_fa_latency_cycles,13
map_engine,bench_ops_per_cycle,1.9952
map_engine,bench_sr_latency_cycles,15
map_engine,bench_steady_end_ns,3569.4
map_engine,bench_steady_start_ns,237.4
map_engine,cell_area_um2,2726.33
map_engine,core_area_um2,93011.5
map_engine,die_area_um2,93168.6
map_engine,excepted_endpoints,4
map_engine,exceptions,6
map_engine,hold_slack_ns,0.006111
map_engine,max_delays_ns,0.833
map_engine,period_ns,0.833
map_engine,power_mw,144.735
map_engine,setup_slack_ns,0.052666
map_engine,synth_cells,12542
map_engine,timed_endpoints,19142
map_engine,wire_length_um,262601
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
