run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
slice_outline56,2026-12-22,map_slice,4_place,38.8,0,,,,5033,core 133.11 x 66.42 um at 56.9%; was 153.09 x 76.68 at 42.4% and +2.9 ps; one mask tie per SRAM
slice_grt_congestion,2026-12-22,map_slice,5_1_grt,24.8,0,15.0,24,,5323,was 631 gcell edges over the reserve; odd pairs upside down and reserve per layer; 24 edges one track over the reserve
slice_route_sram_edge,2026-12-22,map_slice,5_2_route,27.4,0,13.5,24,11,5323,was 449 violations from the shared mask net along the SRAM edge; M4 strip closed; 3 nets left
slice_signoff_timing,2026-12-22,map_slice,signoff,29.5,0,13.2,,11,5323,slack and clocks pass; electrical fails port_buffers on 30 inputs; design file written in build only
slice_port_buffers,2026-12-22,map_slice,4_place,39.6,0,,,,5058,361 ports each with its own BUFx3 within 1.84 um of its pin; was 0; equivalence and floorplan check pass
slice_route_clean,2026-12-22,map_slice,5_2_route,19.4,0,13.3,7,0,5333,M5 closed over SRAM pin columns; rail to strap stacks thinned in the lane bands; row on the routing grid; was 24 edges and 11 violations; SLICE_GRT_OVERFLOW=7
slice_signoff_layout,2026-12-22,map_slice,signoff,21.4,0,13.1,,0,5333,slack electrical clocks placement macros grid routing pass; antenna not applicable; project design file
top_place_real_views,2026-12-22,map_engine,3_place,-109.8,-795.9,-10.7,,,2401.4,placement-stage slice views with the stand-in flow; hold before repair with an ideal clock
top_place_real_views,2026-12-22,map_engine,3_place,19.1,0,5.1,,,2382.6,routed slice views; repeater lane beside the station regions; scan output repeaters; port buffers; die 290.952 x 320.220 um
top_route_first,2026-12-22,map_engine,5_1_grt,-51.0,-1266.6,10.8,0,,3026.6,slew repair on global routes buffered 2845 nets over the slices; stopped before detailed routing
top_route_first,2026-12-22,map_engine,5_1_grt,6.7,0,8.6,0,,2727.0,no slew repair on global routes; one clock delay buffer per slice
top_route_first,2026-12-22,map_engine,6_final,6.0,0,8.8,0,0,2731.2,flow extraction; hold with 30 ps into the slices; station to slice clock spread 26.2 ps SS 29.8 ps FF
top_route_first,2026-12-22,map_engine,signoff,26.1,0,8.4,,,2731.2,top-only slack electrical and clocks pass; slices by their routed views; not flat
top_place_real_views,2026-12-22,map_engine,3_place,21.0,0,5.1,,,2382.6,scan output repeaters aimed at the repeater lane
top_route_first,2026-12-22,map_engine,6_final,28.9,0,2.6,0,0,2650.4,hold repaired to 0 ps outside the slices; sign-off read 1.7 ps of hold at FF on a scan input
top_route_first,2026-12-22,map_engine,5_1_grt,14.2,0,9.5,0,,2711.6,hold repaired to 5 ps outside the slices and 30 ps into them
top_route_first,2026-12-22,map_engine,6_final,16.9,0,8.9,0,0,2737.5,flow extraction; station to slice clock spread 17.1 ps SS 20.7 ps FF
top_route_first,2026-12-22,map_engine,signoff,31.5,0,8.5,,,2737.5,top-only slack electrical and clocks pass; slices by their routed views; not flat
flat_timing_first,2026-12-23,map_engine,flat,7.7,0,8.9,,,,both levels' netlists and parasitics of release build ece7d91; func and shift at SS and FF; worst setup a port path into u_slice_l3 and 19.4 between registers; station to slice clock spread 31.9 ps SS 28.1 ps FF misses 30 ps at SS
scan_shift_first,2026-12-23,map_slice,6_final,,,,,,,4 chains of 964 964 964 965 flops traced and shifted at 10 ns with 0 mismatches; bypassed-flop case fails trace and shift
scan_shift_first,2026-12-23,map_engine,6_final,,,,,,,20 chains (1928 to 1930 through each pair and 1008 on each own chain) traced and shifted at 10 ns with 0 mismatches
netlist_latency_first,2026-12-23,map_engine,6_final,,,,,,,zero-delay bench on the routed netlists: fa_latency 13 and sr_latency 15; errors_config and workload (1.9952 ops per cycle) pass; four-state reset check passes
slice_ir_drop,2026-12-23,map_slice,signoff,26.4,0,6.4,3,0,5397,M3 straps under the band straps and band stacks on every fourth rail; rails at the bank 0 back reach the halo strap; drop VDD 0.430% VSS 0.399% was 0.891% 0.815%; slack clocks electrical routing grid placement power ir pass
top_lvs_wells,2026-12-23,map_engine,signoff,18.9,0,4.1,0,,2791.7,top taps now the slice's TAPCELL_ASAP7_75t_R; lvs wells 3224 untied n-wells to 0; lvs slack clocks electrical crossings routing grid placement pass (signoff_top_round3); drc not run
top_clock_spread,2026-12-23,map_engine,flat,9.8,0,5.4,,,2791.7,SLVT BUFx2 ahead of each slice clock pin; flat spread SS 24.4 FF 26.9 ps was 31.9 and 28.1 (release) and 21.1 and 27.3 (new slice with LVT buffer); slice snapshot of build/map_slice
top_pdn_vias,2026-12-23,map_engine,signoff,52.7,0,6.1,0,0,2726.3,top grid and slice stacks at most 8 rows at row pitch 0.082 (M6 pad 0.628 um; V6 and V7 rows equal on short landings); top M5 straps at 5.4 um; M6.W.2 598 and V7.M7.EN.1 6 to 0; drop VDD 1.28% VSS 1.29%; drc lvs grid routing slack pass (signoff_top_round4)
slice_signoff_pass,2026-12-23,map_slice,signoff,26.4,0,6.4,3,0,3094,release build of 7134912 and again of 0a3bffa; SIGNOFF PASS 27 checks; drop 0.43% VDD 0.40% VSS
top_signoff_first,2026-12-23,map_engine,signoff,52.7,0,6.1,0,0,2726,release build of 96464df; 28 checks pass; gatesim fails on an RTL assertion armed too early from a random start; drop 1.28% VDD 1.29% VSS
flat_timing_96464df,2026-12-23,map_engine,flat,24.1,0,6.8,,,,release build of 96464df; all four sessions pass; station to slice clock spread 26.3 ps SS 26.7 ps FF
top_signoff_pass,2026-12-23,map_engine,signoff,52.7,0,6.1,0,0,2726,release build of 462960d; SIGNOFF PASS 29 checks; slice SIGNOFF PASS again on the same build
slice_grt_overflow_halo,2026-12-23,map_slice,5_1_grt,14.9,0,15.0,17,,5397,full M2 and M3 capacity in the SRAM halos; was 3 edges over the reserve at the junction mouths (release build of 462960d); not kept
slice_budgets_measured,2026-12-23,map_engine,flat,28.8,0,6.8,5,,,slice budgets from the routed top (op 380/10 rst_n 300/10 res 290/-20 psum 510/-10 scan_in 670/40 scan_out 600/0 scan_en 2500/40 ps); all four flat sessions pass; every budget met; clock spread 24.8 ps FF 17.8 ps SS; slice overflow 5 edges at global route
release_v1,2026-12-23,map_slice,signoff,12.3,0,10.3,5,0,3141,release build of 8209a33 (release 1.0); SIGNOFF PASS 29 checks; drop 0.40% VDD 0.38% VSS; survivors 18 98 102 103
release_v1,2026-12-23,map_engine,signoff,72.6,0,9.6,0,0,2826,release build of 8209a33 (release 1.0); SIGNOFF PASS 30 checks; drop 1.28% VDD 1.29% VSS; 145.1 mW; survivors 16 18
release_v1,2026-12-23,map_engine,flat,28.8,0,6.8,,,,release build of 8209a33 (release 1.0); all four sessions pass; every slice budget met; clock spread 17.8 ps SS 24.8 ps FF; make signoff 30:28 wall 9.2 GB
eco_work,2026-12-23,map_engine,signoff,28.6,0,9.0,0,0,2833,ECO of release 1.1 on release_v1's build with f7502fc; SIGNOFF PASS map_engine_eco 31 checks; 88 gates added 30 removed 0 moved 278 nets rerouted; survivors 16 18
eco_work,2026-12-23,map_engine,flat,6.6,0,7.2,,,,ECO of release 1.1; all four sessions pass; every slice budget met; four-state run passes from 06c222f
release_v1_1,2026-12-23,map_slice,signoff,12.3,0,10.3,5,0,3141,release build of 06c222f (release 1.1); slice of release 1.0; SIGNOFF PASS 29 checks
release_v1_1,2026-12-23,map_engine,signoff,28.6,0,9.0,0,0,2833,release build of 06c222f (release 1.1); SIGNOFF PASS map_engine_eco 32 checks; base equal to release 1.0's checksums; 88 added 30 removed 0 moved 278 rerouted
release_v1_1,2026-12-23,map_engine,flat,6.6,0,7.2,,,,release build of 06c222f (release 1.1); all four sessions pass; every slice budget met; make signoff 48:14 wall 9.5 GB
grade_slice_a,2026-12-23,map_slice_1300,signoff,24.4,0,13.3,10,0,3074,first slice at 769 ps with SLVT; placed -9.8; gate stopped at 10 edges; FAIL electrical on 7 scan enable pins (321.6 ps of 320)
grade_slice_b,2026-12-23,map_slice_1300,signoff,,,,3,0,,mouth blockages above and below the row; FAIL electrical (54 enable pins; 365 ps) and ir (VSS 0.621% at a clock buffer in the halo below bank 1)
grade_slice_c,2026-12-23,map_slice_1300,5_1_grt,,,,9,,,scan enable tree: case-port repair 10 or 2 edges (extracted slew 399 ps); x4 upsizing 9 edges
grade_slice_d,2026-12-23,map_slice_1300,signoff,29.1,0,11.2,1,0,3027,SLVT twins in the scan enable tree (worst 291 ps); FAIL ir VSS 0.625%; trials: no blockages 32 edges; above the row only 1 edge and 0.448%
grade_slice_e,2026-12-23,map_slice_1300,signoff,14.8,0,12.4,1,0,3074,blockages above the row only; SIGNOFF PASS 28 checks
grade_slice_f,2026-12-23,map_slice_1300,signoff,17.2,0,11.2,8,0,3085,scan output budget 605 ps from the routed top; new netlist 8 edges; SIGNOFF PASS 28 checks
grade_top_a,2026-12-23,map_engine_1300,5_1_grt,-134.6,-721.1,9.6,0,,,first top at 769 ps; placed -154.2 on the scan inputs to the farthest west slices; stopped at global route
grade_top_b,2026-12-23,map_engine_1300,3_place,49.7,0,6.8,,,2448,SLVT repeaters told M6-M7 and held; input repeaters from the port side; placement buffers out of both chains
grade_top_c,2026-12-23,map_engine_1300,5_2_route,5.9,0,10.2,0,0,,routed on slice a; on slice b the top-only timing sign-off read +29.4 / +9.2
grade_top_d,2026-12-23,map_engine_1300,flat,12.3,0,9.6,0,0,,on slice e; FAIL clock spread 44.5 ps and scan inputs 621.4 ps of 570
grade_top_e,2026-12-23,map_engine_1300,flat,12.3,0,9.6,0,0,,no slice clock delay; spread 28.0 ps; scan inputs 610.3 ps of 570
grade_top_g,2026-12-23,map_engine_1300,flat,12.3,0,8.7,0,0,,chains rebuilt with a port buffer and padded at 15 ps; scan inputs early 30.4 ps at FF against 40
grade_top_h,2026-12-23,map_engine_1300,flat,12.3,0,9.8,0,0,,padded at 30 ps; scan outputs 586.0 ps of 585; slice scan output budget set to 605 ps
grade_top_i,2026-12-23,map_engine_1300,flat,15.7,0,1.7,0,0,,on slice f; partial sum 537.7 ps of 520
grade_top_j,2026-12-23,map_engine_1300,flat,15.7,0,8.1,0,0,,pair sum margins 85 and 95 ps; scan inputs early 31.9 ps at FF
grade_top_k,2026-12-23,map_engine_1300,flat,15.7,0,8.5,0,0,,no own hold pass; scan inputs 587.1 ps of 570; partial sum early -11.5 ps at SS
grade_top_l,2026-12-23,map_engine_1300,signoff,49.4,0,9.7,0,0,2691,padded at 40 ps; all four flat sessions pass (setup 15.7 hold 8.4); SIGNOFF PASS map_engine_1300 29 checks
release_v1_2a,2026-12-24,map_engine_1300,release,15.7,0,8.4,8,0,,make signoff on 8862b14 exit 2: every sign-off and own check passed; the model step found no rumur on the machine; 1:21:54 wall
release_v1_2,2026-12-24,map_slice_1300,signoff,17.2,0,11.2,8,0,3085,release build of 8862b14 (release 1.2); SIGNOFF PASS 29 checks; SLVT 21.2%; IR 0.42%
release_v1_2,2026-12-24,map_engine_1300,signoff,49.4,0,9.7,0,0,2691,release build of 8862b14 (release 1.2); SIGNOFF PASS 30 checks; SLVT 7.6% top 19.9% engine; IR 1.43% summed 1.85%
release_v1_2,2026-12-24,map_engine_1300,flat,15.7,0,8.4,,,,release build of 8862b14 (release 1.2); all four sessions pass; every grade budget met; latencies 13/15/13 at 769 ps; make signoff exit 0 1:34:19 wall 9.3 GB; 1.0 checksums matched; SIGNOFF PASS map_slice 29 and map_engine_eco 32
spare_slice_a,2026-12-24,map_slice_1300_spare,5_1_grt,12.2,0,15.1,10,,,band clusters at mid-band; placed -89.0 (bank 5 cone split over two channels); 8 of 10 edges at channel 2's south mouth; stopped by the gate of 8
spare_slice_b,2026-12-24,map_slice_1300_spare,5_2_route,11.1,0,11.3,2,0,,band clusters 5 um from the die's edge; placed +14.3; spare report reach 20.71 um (TIEHI) at the west edge
spare_slice_c,2026-12-24,map_slice_1300_spare,signoff,28.0,0,9.7,2,0,3087,two west clusters; 24 clusters 384 cells; placed +21.5; reach 19.84 um; SIGNOFF PASS map_slice_1300_spare 29 checks; IR 0.27%
spare_top_a,2026-12-24,map_engine_1300_spare,5_2_route,5.7,0,1.8,0,0,,plain spine clusters; spare report: 45 to 55 control-unit cells beyond 25 um of the control kinds
spare_top_b,2026-12-24,map_engine_1300_spare,signoff,46.5,0,6.4,0,0,2969,control clusters in the spine and from x 60 um; 46 clusters 1132 cells; reach 24.30 um plain 21.71 um control; SIGNOFF PASS map_engine_1300_spare 29 checks; IR 1.43%; flat setup 26.8 hold 5.9 spread 29.9 scan_in 569.8 of 570
spare_top_c,2026-12-24,map_engine_1300_spare,flat,25.5,0,-0.5,0,,,trial: SLVT buffer ahead of each slice clock pin; scan_in 601.9 of 570; not kept
spare_top_d,2026-12-24,map_engine_1300_spare,5_1_grt,11.5,0,-6.0,1,,,trial: scan input hold margin 30 ps; global route overflow 1; stopped; not kept
spare_top_chains,2026-12-24,map_engine_1300_spare,flat,26.8,0,5.9,,,,probe: west scan input chains one by one; chain 13 alone holds a hold buffer more than its siblings and takes 571.4 of 570 at SS with the dry run's slice (81.7 early at FF against 40)
spare_top_e,2026-12-24,map_engine_1300_spare,flat,26.8,0,5.9,0,0,,scan input trim stage after detailed routing: hold5956 out of chain 13; 1 net routed again; flat west scan inputs 558.2 of 570 (559.7 with the dry run's slice); early at FF 56.1 of 40; kept
metal_dry_slice,2026-12-24,map_slice_1300_spare,signoff,28.0,0,9.7,,0,3087,inverter pair into bank 5 data_operand[11] D; frozen 6 of 6; cells added removed moved resized 0; 4 nets routed again; equiv pass
metal_dry_top,2026-12-24,map_engine_1300_spare,signoff,46.5,0,6.4,,0,2969,SLVT inverter pair into op_status[0] D and a spare flop on op_status[1]'s D net; frozen 10 of 10; 0 cells changed; 6 nets routed again; flat with the changed slice: scan_in 571.4 of 570
release_v1_3,2026-12-24,map_engine_1300_spare,release,26.8,0,5.9,2,0,,make signoff on e5fb157 exit 2 in 2:45:50 9.3 GB: SIGNOFF PASS on all six configurations; every own check passed but metal-dry-flat (scan_in 571.4 of 570); 1.0 checksums matched
release_v1_3b,2026-12-24,map_engine_eco,release,,,,,,,make signoff on ab72676 stopped: the disk filled during map_engine_eco's sign-off and 6 of 8 fault cases could not compile; SIGNOFF PASS map_slice before it
release_v1_3c,2026-12-24,map_engine_1300_spare,release,26.8,0,5.9,2,0,,make signoff on ab72676 exit 0 in 2:59:04: SIGNOFF PASS on all six configurations; every own check passed; west scan inputs 558.2 of 570 (559.7 with the dry run's slice); 1.0 checksums matched
core0_eco_a,2026-12-24,map_engine_1300_metal_eco,metal_eco,54.5,0,7.4,,,2969,release 1.4 edit on the base's copy: 10 spares (4 NOR2 2 NAND2 4 SLVT AO22); 31 nets routed again; 0 cell changes; router clean; moved inputs setup 97.8 to 54.5 ps at SS (flow parasitics); spare report 37 of 37
core0_signoff_a,2026-12-24,map_engine_1300_metal_eco,signoff,46.6,0,6.4,,0,2969,every check but bench coverage mutants gatesim faults: frozen 10 of 10 equiv 6 of 6 drc 0; design failed on 14 bench runs (at most 12)
core0_bench_b,2026-12-24,map_engine_1300_metal_eco,bench,,,,,,,12 runs pass at 769 ps with config_cores ahead of mixed seed 8; 1.9943 ops per cycle; latencies 13 15 13; own checks on the 1.4 top all pass (flat +26.8 SS +7.4 FF spread 29.9)
core0_signoff_b,2026-12-24,map_engine_1300_metal_eco,signoff,46.6,0,6.4,,0,2969,whole sign-off with --record: SIGNOFF PASS 31 checks; frozen 10 of 10; 0 cells changed; 31 nets routed again; faults 10 of 10; targets pass
release_v1_4a,2026-12-24,map_engine_1300_metal_eco,release,,,,,,,make signoff on 1a2852c stopped after 12 min: both checksum lists matched; make recursed on the 1.4 synthesis target
release_v1_4,2026-12-25,map_engine_1300_metal_eco,release,26.8,0,7.4,,0,,make signoff on 1430989 exit 0 in 2:45:11 8.9 GB: SIGNOFF PASS on all seven configurations; every own check passed; 1.0 and 1.3 checksums matched; 31 nets routed again; 0 cells changed
b6_slice_a,2026-12-25,map_slice_b6,5_2_route,-2.3,-2.3,11.9,6,0,4130,six banks first build; sized die 119.502 x 61.020; 6 edges at the south mouth of channel 0 stopped the gate of 0; with the gate at 6 the router was clean; ties 20.22 um from a spare
b6_slice_b,2026-12-25,map_slice_b6,5_1_grt,,,,51,,,trial: mouth blockages above and below every channel
b6_slice_c,2026-12-25,map_slice_b6,5_1_grt,,,,5,,,trial: mouth blockages on each pair's pin side
b6_slice_d,2026-12-25,map_slice_b6,5_1_grt,,,,53,,,trial: two spare clusters a channel with release 1.0's orientations
b6_slice_e,2026-12-25,map_slice_b6,5_2_route,-3.0,-3.0,13.7,1,0,4148,two clusters a channel and pairs 0 and 2 upside down; router clean
b6_slice_f,2026-12-25,map_slice_b6,6_final,-3.0,-3.0,13.7,1,0,4148,first full pass of the slice as committed; outline fixed 119.610 x 61.020 um 7298.6 um2; 55.9% placed 60.0% routed
b6_signoff_slice_b,2026-12-25,map_slice_b6,signoff,-4.7,-4.7,12.7,,0,4148,SIGNOFF FAIL: lock bench coverage gatesim slack electrical record; IR 0.219%; scan_in budget 670; scan enable INVx1 slew 325 ps
b6_top_a,2026-12-25,map_engine_b6,6_final,6.6,0,9.2,0,0,,first top on b6_slice_a; pins at 0.576 um with derived regions; spare reach 27.8 um and control 29.8 um
b6_top_b,2026-12-25,map_engine_b6,6_final,6.6,0,9.2,0,0,2864,first full pass of the top; die 259.740 x 289.440 um 75179.1 um2 aspect 1.114; 12585 cells synthesized; spares 47 clusters
b6_flat_a,2026-12-25,map_engine_b6,flat,14.0,0,-1.6,,,,flat SS setup 14.0 hold 26.9; FF hold -1.6; spread 36.3 SS 46.4 FF against 30; op0 early FF -0.3 against 10
b6_checks_a,2026-12-25,map_engine_b6,checks,,,,,,,scan shift 4 and 20 chains pass; latencies 13 15 13; station wires pass; spare reach 16.42 and 23.76 um pass; floorplan checks pass on the placed DEFs
b6_top_t1,2026-12-25,map_engine_b6,6_final,6.4,0,6.9,0,0,2764,trial without the buffers ahead of the slice clock pins
b6_flat_t1,2026-12-25,map_engine_b6,flat,14.0,0,6.7,,,,trial: spread 22.0 SS 29.9 FF; psum early SS -16.4 against -10; budgets derived from it
b6_slice_g,2026-12-25,map_slice_b6,5_1_grt,16.1,0,,19,,,derived budgets and scan enable INVx2; 11236 cells; 19 edges at channel 0's north mouth
b6_slice_h,2026-12-25,map_slice_b6,5_1_grt,,,,3,,,trials on b6_slice_g's netlist: INVx1 kept 9; mouths 4 um 3; 10% 16; 5 um deep 4
b6_slice_i,2026-12-25,map_slice_b6,5_1_grt,,,,4,,,trials: 4 um and 5 deep 13; 4 um 20% 12; 3 um 4; 5 um 14
b6_slice_j,2026-12-25,map_slice_b6,6_final,16.0,0,13.9,3,0,4115,derived budgets and 4 um mouths; router clean; 56% placed 60% routed
b6_top_c,2026-12-25,map_engine_b6,6_final,6.1,0,6.4,0,0,2770,on b6_slice_j without slice clock buffers
b6_flat_b,2026-12-25,map_engine_b6,flat,16.0,0,6.4,,,,spread 46.1 SS 21.8 FF; res1 early SS -21.4 against -20; psum early SS -33.1 against -25
b6_signoff_slice_d,2026-12-25,map_slice_b6,signoff,19.4,0,13.7,,0,4115,second pass with --record: SIGNOFF PASS 27 checks; IR 0.443%; mutants 28 of 30 and 17 of 20
b6_signoff_top_a,2026-12-25,map_engine_b6,signoff,73.7,0,9.1,,0,2864,first pass: SIGNOFF FAIL 29 passed; failed levels (slice FAIL) and record; faults 18 of 18; IR 1.15%
b6_signoff_top_b,2026-12-25,map_engine_b6,signoff,38.7,0,5.6,,0,2774,second pass with --record: SIGNOFF PASS 30 checks; faults 18 of 18; IR 1.16%
b6_checks_c,2026-12-25,map_engine_b6,checks,,,,,,,own checks of the second pass: all pass but flat timing (b6_flat_b); target check passes with the derivative's outlines
b6_function_b,2026-12-25,map_engine_b6,function,,,,,,,bench coverage mutants on both configurations and faults on the top's with map_each: all pass; survivor 12 caught; faults 19 of 19
b6_signoff_slice_e,2026-12-25,map_slice_b6,signoff,19.4,0,13.7,,0,4115,sign-off again after a stopped dry run emptied its folder; map_each in the bench; SIGNOFF PASS 28 checks; record 20 of 20 within the recorded figures
b6_balance_c,2026-12-25,map_engine_b6,6_final,4.6,0,5.0,0,0,2981,slice pins balanced after the tree with branches up to two buffers up the tree; flat spread 42.5 SS / 30.9 FF; res0 res1 scan_out late budgets missed
b6_balance_d,2026-12-25,map_engine_b6,6_final,5.5,0,9.8,0,0,2868,stations' clock gates ICGx1 SLVT before the tree and branches as b6_balance_c; flat spread 32.6 SS / 23.7 FF; the long new wires read 17 ps apart between the slices of a pair
b6_balance_f,2026-12-25,map_engine_b6,6_final,43.9,0,9.6,0,0,2792,stations' clock gates SLVT and the builder's branches; flat spread 28.8 SS / 22.8 FF; budgets met
b6_balance_e,2026-12-25,map_engine_b6,6_final,7.7,0,9.6,0,0,2781,stations' clock gates SLVT and branches on the builder's wires (committed); flat spread 25.6 SS / 21.9 FF; flat setup 3.1 SS hold 9.6 FF; budgets met; make b6-top gave the same netlist
b6_slice_g2,2026-12-25,map_slice_b6,5_1_grt,20.6,,,196,,,each bank's write-data registers fenced into the half channel that its pins face
b6_slice_g3,2026-12-25,map_slice_b6,5_1_grt,15.9,,,4,,,one 50% blockage over each channel's whole north mouth
b6_slice_g7,2026-12-25,map_slice_b6,5_1_grt,14.8,,,3,,,b6_slice_j's blockages and full blockages 1.2 um either side of each pin-side north corner
b6_slice_g1,2026-12-25,map_slice_b6,5_1_grt,14.9,,,8,,,84 halo rail ends drawn to a stack beside the SRAM for the IR drop; the edges moved to bank 1's south corner
b6_slice_g5,2026-12-25,map_slice_b6,5_1_grt,15.6,,,12,,,38 halo rail ends without a stack within 4.1 um drawn to the first strap beside the SRAM
b6_slice_g4,2026-12-25,map_slice_b6,5_1_grt,17.4,,,12,,,the same 38 rail ends drawn to a strap at least 4 um in from the pin edge
b6_slice_g6,2026-12-25,map_slice_b6,5_1_grt,15.1,,,8,,,14 halo rail ends without a stack within 6 um; four edges beside the new stacks under bank 1
b6_survivor15,2026-12-25,map_engine_b6,bench,,,,,,,top survivor 15 (ren_in of bank 0 in u_slice_r3 held high) in a scratch copy: make bench with the read-enable check fails 12 of 12; as is 12 pass
b6_scan_trace,2026-12-25,map_engine_b6,checks,,,,,,,top floorplan check on the routed DEFs of releases 1.0 1.2 1.3 and the derivative: all pass; its case cuts u_slice_l0 after 6 hold buffers and fails scan:chain0
b6_signoff_slice_f,2026-12-25,map_slice_b6,signoff,19.4,0,13.7,,0,4115,with the outline goal: SIGNOFF PASS 29 checks; die_area_um2 7298.6; IR 0.443%; record passes
b6_signoff_top_c,2026-12-25,map_engine_b6,signoff,,,,,,,stopped: started while the slice's sign-off had emptied its folder; so levels power and ir had no slice report; started again as b6_signoff_top_d
b6_signoff_top_d,2026-12-25,map_engine_b6,signoff,43.1,0,9.5,,0,2785,closure top (netlist of b6_balance_e) with --record: SIGNOFF PASS 30 checks; outline throughput and latency goals met; faults 19 of 19; IR 1.157%
b6_checks_d,2026-12-25,map_engine_b6,checks,,,,,,,own checks of the closure: all pass; flat spread 25.6 SS / 21.9 FF; budgets met; summed IR 1.60%; top floorplan check on the routed top and its case
ci16,2026-12-25,ci,ci,,,,,,,.ci/run on 1009a2f with an empty HOME: 9 of 9 steps in 23 min 34 s on eight CPUs
ci17,2026-12-25,ci,ci,,,,,,,.ci/run on 6668704 with an empty HOME: 9 of 9 steps in 26 min 56 s on four CPUs and two for the benches
b6_rehearsal_a,2026-12-25,map_engine_b6,6_final,7.7,0,9.6,0,0,2781,make b6 from a clean clone of 6668704: both levels' netlists and DEFs equal the signed-off ones
b6_reset_a,2026-12-25,map_engine_b6,6_final,8.2,0,7.0,0,0,2814,make b6 with the reset tap mend: slice byte for byte release 1.5's; top synthesized and laid out again (flow setup at SS and hold at FF)
reset_bench_a,2026-12-25,map_engine,bench,,,,,,,+test=reset_minimum before and after the reset tap mend: fails on release 1.4's and the derivative's sources without it (ready high at A + 4 and the slice's sweep assertion); 12 of 12 runs pass with it on both
reset_eco_a,2026-12-25,map_engine_1300_metal_eco,metal_eco,,,,,0,,release 1.4's edit and the reset tap edit in one metal-only stage on the base's copy: 12 spares; 6 loads moved; 39 nets routed again; no cell change; router clean
b6_reset_signoff_slice_a,2026-12-25,map_slice_b6,signoff,19.4,0,13.7,,0,2388,SIGNOFF PASS 29 on the unchanged slice; bench as before the new test
reset_signoff_slice14_a,2026-12-25,map_slice_1300_spare,signoff,,,,,,,stopped: lock failed while locked design and case files were edited in the working tree; the tree was put back
reset_signoff_slice14_b,2026-12-25,map_slice_1300_spare,signoff,28.0,0,9.7,,0,,SIGNOFF PASS 29: the base's slice again; views for the mended 1.4 top's sign-off
b6_reset_signoff_top_a,2026-12-25,map_engine_b6,signoff,,,,,,,killed by the kernel's out-of-memory killer beside the release run's four top sign-offs
b6_reset_signoff_top_b,2026-12-25,map_engine_b6,signoff,,,,,,,stopped after lock; size; structure; design and lvs passed; to give CPUs and memory to the release run and CI
reset_flat_a,2026-12-25,map_engine_b6,flat,16.0,0,7.0,,,,flat timing of the derivative's mended top: 4 of 4 sessions pass; spread 23.2 SS / 24.1 FF
reset_flat_b,2026-12-25,map_engine_1300_metal_eco,flat,26.8,0,7.4,,,,flat timing of release 1.4's mended top with the base's slices: 4 of 4 sessions pass; spread 29.9 SS / 15.7 FF
ci18,2026-12-25,ci,ci,,,,,,,.ci/run on 628a9d8 with an empty HOME: 9 of 9 steps in 1 h 43 min 5 s on four CPUs beside the release run
reset_checks_a,2026-12-25,map_engine_b6,checks,,,,,,,station wires of both mended tops and the top floorplan check on the derivative's routed mended top: all pass
reset_checks_b,2026-12-25,map_engine_b6,checks,,,,,,,derivative's mended top: latencies on the routed netlist 13/15/13 at 833 ps; scan shift through 20 top chains (29107 flops): pass
release_v1_5,2026-12-25,release,signoff,,,,,,,make signoff on 2081b3d: checksums of 1.0 and 1.3 matched; 8 configurations SIGNOFF PASS (map_slice_b6 29 figures of closure; map_engine_b6 30); make model failed (rumur not installed); stopped by the session's end with map_engine_1300_metal_eco in DRC
reset_signoff_top14_a,2026-12-25,map_engine_1300_metal_eco,signoff,46.4,0,6.4,,,,mended release 1.4 top with --record: frozen; equiv; slack; IR; gatesim; coverage and bench pass; stopped in DRC (124 of 198 windows) before the session's end (no verdict)
reset_checks_c,2026-12-25,map_engine_1300_metal_eco,checks,,,,,,,release 1.4's mended top: latencies 13/15/13 on the routed netlist at 769 ps; scan shift through 20 top chains (35126 flops): pass
reset_checks_d,2026-12-25,map_engine_1300_metal_eco,checks,,,,,,,spare report on release 1.4's mended top: 37 of 37 with 12 used spares; its four fault cases fail as they must
reset_checks_e,2026-12-25,map_engine_b6,checks,,,,,,,spare report on the derivative's routed mended top: 36 of 36; its fault cases fail as they must
b6_reset_signoff_slice_b,2026-12-26,map_slice_b6,signoff,19.4,0,13.7,,,,derivative's slice with the bench and its reset test and --record: SIGNOFF PASS 28 passed; the 18 figures written equal the committed ones
release_v1_5b,2026-12-26,release,signoff,,,,,,,make signoff on 34c09e9 beside the locked files: checksums of 1.0 (9/9) and 1.3 (8/8) matched; both mended tops byte for byte those of the mend's build; map_slice; map_slice_1300 and map_slice_1300_spare SIGNOFF PASS 29; stopped after 1 h 55 min (exit 143) with the derivative's slice and three tops in sign-off
reset_signoff_top14_b,2026-12-26,map_engine_1300_metal_eco,signoff,,,,,,,mended release 1.4 top with --record beside release_v1_5b: every check up to goals passed (slack 36/36; drc on 198 windows; mutants; gatesim); killed by the kernel's out-of-memory killer in the fault cases: no verdict and no record
b6_reset_signoff_top_c,2026-12-26,map_engine_b6,signoff,,,,,,,derivative's mended top with --record beside release_v1_5b: passed up to IR and gatesim; stopped in DRC when free memory fell under 2.5 GB: no verdict
reset_checks_f,2026-12-26,map_engine_b6,checks,,,,,,,own checks beside release_v1_5b: the derivative's bench compiler was killed by the kernel for want of memory; those and release 1.4's (still writing views) were stopped
reset_signoff_top14_c,2026-12-26,map_engine_1300_metal_eco,signoff,,,,,,,mended release 1.4 top with --record beside the derivative's: every check up to goals passed (drc on 198 windows in 4027 s); killed by the kernel's out-of-memory killer in the fault cases while both tops' fault cases and own checks ran: no verdict and no record
b6_reset_signoff_top_d,2026-12-26,map_engine_b6,signoff,29.6,0,6.1,,0,2818.2,derivative's mended top with --record: SIGNOFF PASS 30 passed (faults 20 of 20); IR 1.157%; 11 more synthesized cells (12548); record moved from +43.1/+9.5 ps
reset_checks_g,2026-12-26,map_engine_1300_metal_eco,checks,26.8,0,7.4,,,,make core0-checks on release 1.4's mended top (target check after its sign-off): hand-off; flat timing; station wires; scan shift; latencies 13/15/13 at 769 ps; bench 12/12; four-state; moved inputs of both edits; spare report 37/37; every fault case failing as it must
reset_checks_h,2026-12-26,map_engine_b6,checks,16.0,0,7.0,,,,make b6-checks on the derivative's mended top (target check after its sign-off): hand-off; flat timing (least port margin 12.0 ps); station wires; scan shift; latencies 13/15/13 at 833 ps; bench 12/12; four-state; spare reports; floorplan checks; reach; six-bank model (529 s); targets; every fault case failing as it must
reset_signoff_top14_d,2026-12-26,map_engine_1300_metal_eco,signoff,46.4,0,6.4,,0,2968.6,mended release 1.4 top with --record: SIGNOFF PASS 31 passed (frozen 10/10; faults 10/10; drc on 198 windows); IR 1.43%; the mended RTL's netlist has 12854 cells against 12645
