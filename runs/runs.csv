run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
slice_outline56,2026-12-22,map_slice,4_place,38.8,0,,,,5033,core 133.11 x 66.42 um at 56.9%; was 153.09 x 76.68 at 42.4% and +2.9 ps; one mask tie per SRAM
slice_grt_congestion,2026-12-22,map_slice,5_1_grt,24.8,0,15.0,24,,5323,was 631 gcell edges over the reserve; odd pairs upside down and reserve per layer; 24 edges one track over the reserve
slice_route_sram_edge,2026-12-22,map_slice,5_2_route,27.4,0,13.5,24,11,5323,was 449 violations from the shared mask net along the SRAM edge; M4 strip closed; 3 nets left
slice_signoff_timing,2026-12-22,map_slice,signoff,29.5,0,13.2,,11,5323,slack and clocks pass; electrical fails port_buffers on 30 inputs; design file written in build only
