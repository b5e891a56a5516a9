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
