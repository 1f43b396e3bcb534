name,figure,value
map_engine,bench_fa_latency_cycles,13
map_engine,bench_ops_per_cycle,1.9952
map_engine,bench_sr_latency_cycles,15
map_engine,bench_steady_end_ns,3569.4
map_engine,bench_steady_start_ns,237.4
map_engine,cell_area_um2,2825.85
map_engine,core_area_um2,93011.5
map_engine,die_area_um2,93168.6
map_engine,excepted_endpoints,4
map_engine,exceptions,6
map_engine,hold_slack_ns,0.009578
map_engine,max_delays_ns,0.833
map_engine,period_ns,0.833
map_engine,power_mw,145.134
map_engine,setup_slack_ns,0.072589
map_engine,synth_cells,12634
map_engine,timed_endpoints,19142
map_engine,wire_length_um,264877
map_engine_1300,bench_fa_latency_cycles,13
map_engine_1300,bench_ops_per_cycle,1.9943
map_engine_1300,bench_shared_sum_latency_cycles,13
map_engine_1300,bench_sr_latency_cycles,15
map_engine_1300,bench_steady_end_ns,3295.2
map_engine_1300,bench_steady_start_ns,219.2
map_engine_1300,cell_area_um2,2691.32
map_engine_1300,core_area_um2,93011.5
map_engine_1300,die_area_um2,93168.6
map_engine_1300,excepted_endpoints,4
map_engine_1300,exceptions,6
map_engine_1300,hold_slack_ns,0.009651
map_engine_1300,max_delays_ns,0.769
map_engine_1300,period_ns,0.769
map_engine_1300,power_mw,159.694
map_engine_1300,setup_slack_ns,0.04938
map_engine_1300,synth_cells,12654
map_engine_1300,timed_endpoints,19142
map_engine_1300,wire_length_um,261580
map_engine_1300_metal_dry,hold_slack_ns,0.006437
map_engine_1300_metal_dry,period_ns,0.769
map_engine_1300_metal_dry,setup_slack_ns,0.046524
map_engine_1300_metal_dry,wire_length_um,271617
map_engine_1300_metal_eco,bench_fa_latency_cycles,13
map_engine_1300_metal_eco,bench_ops_per_cycle,1.9943
map_engine_1300_metal_eco,bench_shared_sum_latency_cycles,13
map_engine_1300_metal_eco,bench_sr_latency_cycles,15
map_engine_1300_metal_eco,bench_steady_end_ns,3295.2
map_engine_1300_metal_eco,bench_steady_start_ns,219.2
map_engine_1300_metal_eco,cell_area_um2,2968.59
map_engine_1300_metal_eco,core_area_um2,93011.5
map_engine_1300_metal_eco,die_area_um2,93168.6
map_engine_1300_metal_eco,excepted_endpoints,4
map_engine_1300_metal_eco,exceptions,6
map_engine_1300_metal_eco,hold_slack_ns,0.006437
map_engine_1300_metal_eco,max_delays_ns,0.769
map_engine_1300_metal_eco,period_ns,0.769
map_engine_1300_metal_eco,power_mw,160.39
map_engine_1300_metal_eco,setup_slack_ns,0.046396
map_engine_1300_metal_eco,synth_cells,12854
map_engine_1300_metal_eco,timed_endpoints,19234
map_engine_1300_metal_eco,wire_length_um,271833
map_engine_1300_spare,bench_fa_latency_cycles,13
map_engine_1300_spare,bench_ops_per_cycle,1.9943
map_engine_1300_spare,bench_shared_sum_latency_cycles,13
map_engine_1300_spare,bench_sr_latency_cycles,15
map_engine_1300_spare,bench_steady_end_ns,3295.2
map_engine_1300_spare,bench_steady_start_ns,219.2
map_engine_1300_spare,cell_area_um2,2968.59
map_engine_1300_spare,core_area_um2,93011.5
map_engine_1300_spare,die_area_um2,93168.6
map_engine_1300_spare,excepted_endpoints,4
map_engine_1300_spare,exceptions,6
map_engine_1300_spare,hold_slack_ns,0.006437
map_engine_1300_spare,max_delays_ns,0.769
map_engine_1300_spare,period_ns,0.769
map_engine_1300_spare,power_mw,160.381
map_engine_1300_spare,setup_slack_ns,0.046525
map_engine_1300_spare,synth_cells,12679
map_engine_1300_spare,timed_endpoints,19234
map_engine_1300_spare,wire_length_um,271599
map_engine_b6,bench_fa_latency_cycles,13
map_engine_b6,bench_ops_per_cycle,1.9943
map_engine_b6,bench_shared_sum_latency_cycles,13
map_engine_b6,bench_sr_latency_cycles,15
map_engine_b6,bench_steady_end_ns,3569.4
map_engine_b6,bench_steady_start_ns,237.4
map_engine_b6,cell_area_um2,2818.21
map_engine_b6,core_area_um2,75038.9
map_engine_b6,die_area_um2,75179.1
map_engine_b6,excepted_endpoints,4
map_engine_b6,exceptions,6
map_engine_b6,hold_slack_ns,0.006088
map_engine_b6,max_delays_ns,0.833
map_engine_b6,period_ns,0.833
map_engine_b6,power_mw,119.681
map_engine_b6,setup_slack_ns,0.029562
map_engine_b6,synth_cells,12548
map_engine_b6,timed_endpoints,19156
map_engine_b6,wire_length_um,251384
map_engine_eco,bench_fa_latency_cycles,13
map_engine_eco,bench_ops_per_cycle,1.9943
map_engine_eco,bench_shared_sum_latency_cycles,13
map_engine_eco,bench_sr_latency_cycles,15
map_engine_eco,bench_steady_end_ns,3569.4
map_engine_eco,bench_steady_start_ns,237.4
map_engine_eco,cell_area_um2,2832.92
map_engine_eco,core_area_um2,93011.5
map_engine_eco,die_area_um2,93168.6
map_engine_eco,excepted_endpoints,4
map_engine_eco,exceptions,6
map_engine_eco,hold_slack_ns,0.008961
map_engine_eco,max_delays_ns,0.833
map_engine_eco,period_ns,0.833
map_engine_eco,power_mw,145.183
map_engine_eco,setup_slack_ns,0.02857
map_engine_eco,synth_cells,12499
map_engine_eco,timed_endpoints,19142
map_engine_eco,wire_length_um,265798
map_slice,bench_fa_latency_cycles,13
map_slice,bench_ops_per_cycle,1.9952
map_slice,bench_sr_latency_cycles,15
map_slice,bench_steady_end_ns,3569.4
map_slice,bench_steady_start_ns,237.4
map_slice,cell_area_um2,3140.71
map_slice,core_area_um2,8841.17
map_slice,die_area_um2,9276.82
map_slice,excepted_endpoints,0
map_slice,exceptions,2
map_slice,hold_slack_ns,0.0103
map_slice,period_ns,0.833
map_slice,power_mw,16.7677
map_slice,setup_slack_ns,0.012303
map_slice,synth_cells,14731
map_slice,timed_endpoints,17242
map_slice,wire_length_um,200965
map_slice_1300,bench_fa_latency_cycles,13
map_slice_1300,bench_ops_per_cycle,1.9943
map_slice_1300,bench_shared_sum_latency_cycles,13
map_slice_1300,bench_sr_latency_cycles,15
map_slice_1300,bench_steady_end_ns,3295.2
map_slice_1300,bench_steady_start_ns,219.2
map_slice_1300,cell_area_um2,3084.69
map_slice_1300,core_area_um2,8841.17
map_slice_1300,die_area_um2,9276.82
map_slice_1300,excepted_endpoints,0
map_slice_1300,exceptions,2
map_slice_1300,hold_slack_ns,0.011239
map_slice_1300,period_ns,0.769
map_slice_1300,power_mw,18.4704
map_slice_1300,setup_slack_ns,0.017243
map_slice_1300,synth_cells,14544
map_slice_1300,timed_endpoints,17242
map_slice_1300,wire_length_um,199057
map_slice_1300_metal_dry,cell_area_um2,3086.89
map_slice_1300_metal_dry,core_area_um2,8841.17
map_slice_1300_metal_dry,die_area_um2,9276.82
map_slice_1300_metal_dry,hold_slack_ns,0.009699
map_slice_1300_metal_dry,period_ns,0.769
map_slice_1300_metal_dry,setup_slack_ns,0.028025
map_slice_1300_metal_dry,wire_length_um,197477
map_slice_1300_spare,bench_fa_latency_cycles,13
map_slice_1300_spare,bench_ops_per_cycle,1.9943
map_slice_1300_spare,bench_shared_sum_latency_cycles,13
map_slice_1300_spare,bench_sr_latency_cycles,15
map_slice_1300_spare,bench_steady_end_ns,3295.2
map_slice_1300_spare,bench_steady_start_ns,219.2
map_slice_1300_spare,cell_area_um2,3086.89
map_slice_1300_spare,core_area_um2,8841.17
map_slice_1300_spare,die_area_um2,9276.82
map_slice_1300_spare,excepted_endpoints,0
map_slice_1300_spare,exceptions,2
map_slice_1300_spare,hold_slack_ns,0.009699
map_slice_1300_spare,period_ns,0.769
map_slice_1300_spare,power_mw,18.4928
map_slice_1300_spare,setup_slack_ns,0.028025
map_slice_1300_spare,synth_cells,14544
map_slice_1300_spare,timed_endpoints,17290
map_slice_1300_spare,wire_length_um,197474
map_slice_b6,bench_fa_latency_cycles,13
map_slice_b6,bench_ops_per_cycle,1.9943
map_slice_b6,bench_shared_sum_latency_cycles,13
map_slice_b6,bench_sr_latency_cycles,15
map_slice_b6,bench_steady_end_ns,3569.4
map_slice_b6,bench_steady_start_ns,237.4
map_slice_b6,cell_area_um2,2387.96
map_slice_b6,core_area_um2,6913.11
map_slice_b6,die_area_um2,7298.6
map_slice_b6,excepted_endpoints,0
map_slice_b6,exceptions,2
map_slice_b6,hold_slack_ns,0.013719
map_slice_b6,period_ns,0.833
map_slice_b6,power_mw,13.5645
map_slice_b6,setup_slack_ns,0.019393
map_slice_b6,synth_cells,11230
map_slice_b6,timed_endpoints,13946
map_slice_b6,wire_length_um,135765
