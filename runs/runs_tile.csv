run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,notes
tile_views_1,arb_tile,views,,,,,,2304,6252005,macro views generated; own check passes and fails on 4 planted faults
tile_synth_1,arb_tile,synth,1,0,,,,846,6252005,5638 cells (1895 registers) with the partition boxed from its RTL; WNS by the synthesis estimate
tile_early_synth_1,arb_tile,early,,,,,,,6252005,SIGNOFF FAIL: sdc 12/22 (macro derate; ports without a timing.port entry)
tile_early_synth_2,arb_tile,early,,,,,,,6252005,SIGNOFF PARTIAL: sdc 22/22 constrained 12/12 exceptions 3/3
tile_lane_clock_1,arb_tile,route,,,,,5,,6252005,stand-in partition; lane_clk buffered by the tree and shorted at the macro pin
tile_lane_clock_2,arb_tile,route,,,,,0,,6252005,stand-in partition; lane_clk pin off the net while the tree is built; macro lead 167.5 ps at SS
tile_place_preview_1,arb_tile,place,-285.4,-5642.6,8.3,,,,e2ac8c9,preview abstract 118.368 um wide; scan hops and register counters
tile_place_preview_2,arb_tile,place,71.3,0,8.3,,,,e2ac8c9,preview abstract; scan hops held to the shift period; setup repair after placement
tile_early_place_preview,arb_tile,early,,,,,,,e2ac8c9,SIGNOFF PARTIAL on the preview placement after rewriting the link_up bound
tile_synth_2,arb_tile,synth,10,0,,,,843,6ac04c3,5547 cells (1895 registers) against the partition abstract; WNS by the synthesis estimate
tile_place_1,arb_tile,place,79.5,0,8.3,,,1135,6ac04c3,first abstract 121.824 um wide; outline 618.192 x 114.48; 10423 own cells
tile_place_2,arb_tile,place,26.4,0,8.3,,,,6ac04c3,abstract written again; counter cone from u_port1/sts_stall
tile_synth_3,arb_tile,synth,-25,,,,,,6ac04c3,second pass inside the floorplan; 5579 cells; WNS by the synthesis estimate
tile_place_3,arb_tile,place,41.2,0,8.3,,,1206,6ac04c3,synthesis in the floorplan; 11798 own cells; SLVT 2.5%
tile_early_place_3,arb_tile,early,,,,,,,6ac04c3,SIGNOFF PARTIAL on build/arb_tile/4_place.def
tile_cts_try_1,arb_tile,cts,,,,,,,6ac04c3,abstract from partition placement: core_clk pin 1.56 pF and no insertion; 2.2 ns clock slew; not pursued
tile_floorplan_half_step_1,arb_tile,floorplan,,,,,,,9906f64,121.824 um abstract with every copy placed exactly: the track check stops on 700 partition pins
tile_floorplan_half_step_2,arb_tile,floorplan,,,,,,,9906f64,122.040 um preview abstract; outline 619.704 x 114.48; every partition pin on the top's tracks
tile_scan_place_1,arb_tile,place,-160.7,-12049.3,15.8,,,,9906f64,preview abstract; the scan swap dropped the crossing exceptions
tile_scan_place_2,arb_tile,place,-30.9,-112.6,12.6,,,,9906f64,preview abstract; constraints read again after the swap; scan_en tree on 1888 pins
tile_route_preview_1,arb_tile,route,23.8,0,8.3,0,0,,9906f64,clock-tree preview abstract without edge buffers; sign-off timing fails parasitics on 1026 lane nets
tile_groute_preview_2,arb_tile,groute,-62.7,-73.4,10.1,0,,,9906f64,edge buffers with the reset synchronizer in a corner; detailed route refused
tile_route_preview_3,arb_tile,route,11.3,0,10.3,0,0,,9906f64,edge buffers with the reset synchronizer held to the spine's centre; sign-off timing passes
tile_route_1,arb_tile,route,13.1,0,1.1,0,0,,c1d1d53,routed partition views of 06:23; no repair on extracted wires
tile_route_2,arb_tile,route,12.3,0,12.0,0,0,1460,c1d1d53,repair on extracted wires; sign-off timing 8 of 8; drop 40.7% at the macro's pins
tile_route_3,arb_tile,route,6.0,0,10.6,0,0,1436,c1d1d53,partition views of 07:05; sign-off electrical fails on the partitions' scan_en slew
tile_route_4,arb_tile,route,10.2,0,12.3,0,0,1481,c1d1d53,partition views of 07:31; sign-off timing 8 of 8; layout fails ir (26.9% at the macro's pins) and a stale pending row
tile_drop_1,arb_tile,signoff,,,,,,,c1d1d53,macro bumps and 16 um pads: drop 26.9% VDD and 20.3% VSS at the macro's pins; top cells 1.3%; partition pins 0.04%
