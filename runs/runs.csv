run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,notes
port_place_1,arb_port,place,22.9,0,36.1,,,6570,6252005,105.84 um square; RTL of the working tree; utilization 58.6% placed
port_cts_1,arb_port,cts,24.8,0,30.0,,,6618,6252005,105.84 um square; utilization 59.1% after the tree; hold at SS only
port_place_2,arb_port,place,-107.8,-658.2,40.4,,,6567,6252005,118.368 x 105.84 um; FAx1 in the CRC trees; no setup repair
port_place_3,arb_port,place,2.5,0,41.0,,,6679,6252005,FAx1 barred; no setup repair
port_place_4,arb_port,place,-24.4,-27.7,36.5,,,6690,6252005,FAx1 barred; leak price 0.1; setup repair after placement (-124.0 ps before it)
port_place_5,arb_port,place,42.8,0,41.4,7502,,6680,6252005,FAx1 barred; leak price 0.3; setup repair; 14% of the die over route capacity
port_place_6,arb_port,place,42.8,0,40.1,7159,,6685,6252005,no channel blockages; 3340 gcell edges over capacity; 15% of the die
port_place_7,arb_port,place,36.0,0,41.8,4624,,6703,6252005,soft blockages over the SRAM channels; 2221 gcell edges over capacity; 11% of the die
port_place_8,arb_port,place,82.9,0,41.5,3056,,6783,6252005,121.824 x 105.84 um; 22995 cells synthesized (3150 registers); 26297 placed; 52.9%; 1535 gcell edges over capacity
port_cts_2,arb_port,cts,35.6,0,30.1,,,6814,6252005,first clock tree; hold repaired at SS only; 53.1%; setup skew 192 ps
port_equiv_0,arb_port,equivalence,,,,,,,6252005,no answer after 1143 s (golden-x; registers without reset); 3012-register RTL
port_equiv_1,arb_port,equivalence,,,,,,,6252005,placed netlist equivalent to the RTL with scan_en held at 0 (7 s)
port_early_0,arb_port,early,,,,,,,6252005,"SIGNOFF FAIL: sdc 12 of 20; scan ports, the clock and the shift mode had no timing.port entry"
port_early_1,arb_port,early,,,,,,,6252005,SIGNOFF PARTIAL on 4_place.def: lock placement sdc constrained exceptions passed
port_place_9,arb_port,place,38.8,0,41.1,2162,,6801,6252005,pins kept off the SRAM spans of the north and south edges; 1255 gcell edges over capacity; 53.0%; abstract written from this run
port_cts_3,arb_port,cts,28.0,0,30.3,,,6840,6252005,first clock tree; hold repaired at SS only; 53.3%; setup skew 189 ps
port_equiv_2,arb_port,equivalence,,,,,,,6252005,placed netlist of port_place_9 equivalent to the RTL with scan_en held at 0
port_early_2,arb_port,early,,,,,,,6252005,SIGNOFF PARTIAL on the 4_place.def of port_place_9
port_place_10,arb_port,place,46.3,0,41.2,2434,,6793,3d477f6,122.040 x 105.84 um; MY copies' north and south pins on M5 tracks; 1442 gcell edges over capacity
port_place_11,arb_port,place,47.7,0,40.7,974,,6814,3d477f6,CRC stage held in the east region during placement; 667 gcell edges over capacity
port_place_12,arb_port,place,56.7,0,41.7,57,,6812,3d477f6,signals on M1-M5; layer shares M1 0.5 M2 0.2 M3 0.15 M4 0.05 M5 0.05; 48 gcell edges over capacity
port_place_13,arb_port,place,37.8,0,41.3,25,,6825,3d477f6,routability-driven timing placement at 0.9; 16 gcell edges over capacity
port_place_14,arb_port,place,-7.6,-7.6,41.3,37,,6860,3d477f6,rows 1.62 um short of the SRAM edges at the band; 20 gcell edges over capacity; 53.4%; floorplan check passes
port_cts_4,arb_port,cts,-2.2,-5.5,-192.5,,,7426,3d477f6,SRAM clock pins hung on the nearest register's leaf after the tree; clock slew 844 ps; 5957 hold buffers; dropped
port_cts_5,arb_port,cts,-13.6,,-154.4,,,7411,3d477f6,SRAM clock pins hung on the net above the nearest ungated leaf; clock slew 593 ps; 5968 hold buffers; dropped
port_cts_6,arb_port,cts,31.1,0,20.0,,,6970,3d477f6,SRAMs on the tree; repair at SS and FF with 20 ps hold margin; port registers within 6.8 ps of the mean; 931 hold buffers; 54.2%
port_route_1,arb_port,route,9.2,0,16.8,58,0,7000,3d477f6,first full route; 39 gcell edges over after repair; detailed route 127 s; 54.5%; GDS merged with empty register files; abstract written from this run
port_equiv_3,arb_port,equivalence,,,,,,,3d477f6,routed netlist of port_route_1 equivalent to the RTL with scan_en held at 0 (7 s)
port_signoff_timing_1,arb_port,signoff,24.8,0,14.8,,,,3d477f6,--only timing on port_route_1: 8 of 8 checks passed; FF setup +160.8 ps hold +15.4 ps; port skew 9.0 ps; clock slew 27.1 ps at TT
port_signoff_layout_1,arb_port,signoff,,,,,0,,3d477f6,--only layout on port_route_1: ir failed (VDD 3.76% and VSS 3.68% against 1.0% at the descriptor SRAMs); placement grid macros routing power passed; antenna N/A
port_route_2,arb_port,route,18.0,0,14.9,175,0,7000,c1d1d53,second M5 strap pairs 2.7 um east of the first over the register-file columns (42 a net); 134 gcell edges over after repair (39 before); detailed route 372 s; 54.5%
port_signoff_layout_2,arb_port,signoff,,,,,0,,c1d1d53,--only layout on port_route_2: ir passed (VDD 0.87% VSS 0.96%) with register-file Liberty power stripped (2.5 and 1.0 mW each) and the top's landing rows; placement and routing failed only on their pending rows
port_signoff_timing_2,arb_port,signoff,34.4,0,14.2,,,,c1d1d53,--only timing on port_route_2: 7 of 8 checks passed; electrical failed on 4 scan_en branch inputs at 0.365 ns slew (limit 0.32); FF setup +270.6 ps hold +15.6 ps
port_route_3,arb_port,route,38.7,0,14.2,,0,6978,e87c818,scan_en driven through three trunk buffers (the port alone drove nine branches at 0.365 ns slew); 54.3%; detailed route clean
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
port_signoff_1,arb_port,signoff,49.5,0,14.0,,0,6978,e87c818,whole run with --record: 26 checks pass; open: ir (VSS 1.0147% against 1.0%)
tile_signoff_1,arb_tile,signoff,10.2,0,12.3,0,0,,e87c818,whole run: 25 checks pass; failed crossings (entry named the port) routing (stale pending row) ir levels record
tile_signoff_2,arb_tile,signoff,10.2,0,12.3,0,0,,e87c818,whole run with --record: 27 checks pass; open: ir (26.9% at the macro's pins) and levels
port_route_s3a,arb_port,route,11.3,0,14.8,164,0,,a4884ec,free-cell change in the queue; flow figures; sign-off's run then failed electrical (four SE pins 0.3205 ns against 0.32) and drc (one V0.M1.AUX.3)
port_signoff_s3b,arb_port,signoff,31.0,0,17.5,,0,12917,8acfa45,scan_en leaves of 20 pins; drop 0.43% VDD and 0.57% VSS on the ten-row landings; SIGNOFF PASS
tile_groute_s3a,arb_tile,groute,-27.1,-86.8,10.1,0,,,6c472a8,new partition views; eight inputs of u_port0 and u_port3 driven over the inner partitions by BUFx4 missed setup; the route stage refused to start
tile_route_s3b,arb_tile,route,12.4,0,11.6,0,0,,8acfa45,BUFx12f at the spine's edge for the outer partitions' inputs; macro supply segments and the new grid
tile_signoff_s3b,arb_tile,signoff,12.4,0,11.6,0,0,70944,8acfa45,whole run: drop 6.37% VDD and 5.81% VSS at the partitions' pins (macro's pins 0.31%); scan_en slew 0.20 ns at u_port0 and u_port3; two V0.M1.AUX.3 in the mirrored copies
port_route_s3c,arb_port,route,10.4,0,16.2,213,0,,57e753b,signals from M2 up and scan_en on the north edge; flow figures
tile_route_s3c,arb_tile,route,12.3,0,11.6,0,0,,57e753b,on the partition of port_route_s3c
tile_pdn_g0,arb_tile,pdn,,,,,,,a9362ff,grid trial: first-pass grid and feed with the partition's cut supply pins; flow's analysis 3.68% VDD and 2.04% VSS at the worst landing
tile_pdn_g1,arb_tile,pdn,,,,,,,a9362ff,grid trial: M8 and M9 2.0 um every 7.2 um and the bump array; 0.72% VDD and 0.74% VSS at the worst landing
tile_route_r1,arb_tile,route,27.7,0,11.7,0,0,,88d9b5a,trial of grid g1 with the macro's 0 ps FF view; worst landing 0.74%; top cells 0.70%
tile_signoff_s4a,arb_tile,signoff,27.2,0,11.7,0,1,70944,6566ac5,whole run (make signoff): drop 1.69% VDD at the spine's lowest row and 1.08% VSS; one V0.M1.AUX.3; pending row left over; partition SIGNOFF PASS in the same run
tile_eco_s4b,arb_tile,eco,19.3,0,11.9,0,0,,89be166,M6 pair over the spine's lowest rows; routed from M2 up; ECO resized 7 cells from 5.6 ps
port_signoff_v1,arb_port,signoff,21.0,0,16.2,,0,12917,7b20628,release run (make signoff from a clean clone) SIGNOFF PASS; --release SIGNOFF PASS; drop 0.46% VDD and 0.59% VSS
tile_signoff_v1,arb_tile,signoff,12.8,0,11.6,0,0,70944,7b20628,release run SIGNOFF PASS (30 checks); --release SIGNOFF PASS; drop 1.05% VDD and 0.87% VSS; summed 1.35% at the worst partition cell
port_synth_la2_1,arb_port,synthesis,,,,,,,a1c8a59,LOOKAHEAD 2: 22782 cells; warnings of class vectors read past their end
port_route_la2_1,arb_port,route,23.5,0,18.4,,0,6850,f2d3917,LOOKAHEAD 2: 22422 cells synthesized; 27805 placed; 53.3% routed
tile_eco_la2_1,arb_tile,eco,22.3,0,10.1,0,0,,f2d3917,on the partition at LOOKAHEAD 2 of port_route_la2_1
port_signoff_la2_1,arb_port,signoff,38.1,0,17.1,,0,12917,29ac54b,whole run with --record SIGNOFF PASS (28 checks); drop 0.39% VDD and 0.62% VSS; mutants 29 of 30 and 20 of 20
tile_signoff_la2_1,arb_tile,signoff,26.2,0,9.9,0,0,70944,29ac54b,whole run with --record SIGNOFF PASS (29 checks); drop 1.16% VDD and 1.00% VSS; mutants 29 of 30 and 17 of 20
tile_eco_la2_2,arb_tile,eco,29.5,0,14.5,0,0,,d088b01,M6 blocked over the whole macro; the floorplan check's over-macro part passes (5 shapes of the scan link into u_port2 before)
tile_eco_m6,arb_tile,eco,16.1,0,12.5,0,0,,d088b01,LOOKAHEAD 5 with M6 blocked over the whole macro; floorplan check passes
port_signoff_v11,arb_port,signoff,21.0,0,16.2,,0,12917,0cb049d,release run 1.1 at LOOKAHEAD 5 (make signoff SIGNOFF_RELEASE=1 from a clean clone) SIGNOFF PASS (29 checks); drop 0.46% VDD and 0.59% VSS
tile_signoff_v11,arb_tile,signoff,15.3,0,12.4,0,0,70944,0cb049d,release run 1.1 at 5 SIGNOFF PASS (30 checks); drop 1.01% VDD and 0.99% VSS; flat +13.0 ps and +12.5 ps; every own check passed
tile_signoff_la2_v11a,arb_tile,signoff,25.8,0,13.9,0,0,70944,0cb049d,release run at 2: SIGNOFF FAIL on the record check alone (cell area 1453.7 against 1380.7 recorded before the M6 change)
port_signoff_la2_v11,arb_port,signoff,38.1,0,17.1,,0,12917,87e2559,release run 1.1 at LOOKAHEAD 2 (make signoff-la2 SIGNOFF_RELEASE=1 from a clean clone) SIGNOFF PASS (29 checks); drop 0.39% VDD and 0.62% VSS
tile_signoff_la2_v11,arb_tile,signoff,25.8,0,13.9,0,0,70944,87e2559,release run 1.1 at 2 SIGNOFF PASS (30 checks); drop 1.09% VDD and 1.02% VSS; flat +23.9 ps and +14.3 ps; every own check passed
eco_crd_port_1,arb_port_crd_due,eco,-22.5,-41.6,15.9,,0,12917,6cbb5b4,credit-return ECO with plain request muxes: 43 cells added; 0 moved; 97 nets rerouted; setup missed on count to due through class 4's holds gate and the mux (sign-off --only on the working tree before that commit; runs/eco_credit_return.rst)
eco_crd_port_2,arb_port_crd_due,eco,21.0,0,15.6,,0,12917,6cbb5b4,request muxes folded into the holds gates and ~due buffered beside due: 49 cells added; 0 moved; 123 nets rerouted (sign-off --only)
eco_crd_port_signoff,arb_port_crd_due,signoff,21.0,0,16.9,,0,12917,5be9e0b,whole run with the new registers' names escaped: SIGNOFF FAIL on equivalence alone (84 CRC registers undecided; pending as a fault of the command since 4855e31); drop 0.59%
eco_crd_tile_signoff,arb_tile_crd_due,signoff,8.3,0,12.4,0,0,70944,4855e31,whole run: SIGNOFF OPEN on the check of the levels alone; frozen 0 changes; flat +12.3 ps and +12.5 ps; summed drop 1.19% VDD and 1.35% VSS
port_signoff_v12,arb_port,signoff,21.0,0,16.2,,0,12917,4461336,release run 1.2 (make signoff SIGNOFF_RELEASE=1 from a clean clone) SIGNOFF PASS (29 checks); figures of release 1.1
tile_signoff_v12,arb_tile,signoff,15.3,0,12.4,0,0,70944,4461336,release run 1.2 SIGNOFF PASS (30 checks); every own check passed
eco_crd_port_signoff_v12,arb_port_crd_due,signoff,21.0,0,16.9,,0,12917,4461336,release run 1.2 with the release bars: SIGNOFF FAIL on equivalence alone (pending as a fault of the command); 29 checks passed
eco_crd_tile_signoff_v12,arb_tile_crd_due,signoff,8.3,0,12.4,0,0,70944,4461336,release run 1.2 with the release bars: SIGNOFF FAIL on the check of the levels alone (follows from the partition's item); 30 checks passed; every own check of the ECO passed
port_place_20,arb_port,place,-29.7,-59.5,29.0,446,,,f9c5dc3,release 2.0 at 5: rule in the RTL and 20 spare groups; CRC paths behind five INVx1 rebuffers; 53.6% (runs/release_2_0.rst)
port_route_20,arb_port,route,20.1,0,18.3,305,0,,9929753,release 2.0 at 5: flow figures after the tree's repair; spare tie nets named spare_NN_low
port_signoff_20,arb_port,signoff,34.2,0,16.4,,0,12917,9929753,release 2.0 at 5: whole run with --record SIGNOFF PASS (28 checks); drop 0.62%; 55.4% routed
port_place_la2_20,arb_port,place,-2.1,-2.1,28.8,60,,,f9c5dc3,release 2.0 at 2: rule in the RTL and 20 spare groups; 52.4%
port_route_la2_20,arb_port,route,31.2,0,17.9,49,0,,9929753,release 2.0 at 2: flow figures
port_signoff_la2_20,arb_port,signoff,44.7,0,17.6,,0,12917,9929753,release 2.0 at 2: whole run with --record SIGNOFF PASS (28 checks); drop 0.60%; 53.6% routed
tile_groute_20a,arb_tile,groute,-43.8,-396.7,28.4,0,,,f9c5dc3,release 2.0 at 5 with four spare groups along the north strip: core_clk tree 3802 um; detailed routing not started
tile_groute_la2_20a,arb_tile,groute,-56.0,-88.9,26.9,0,,,f9c5dc3,release 2.0 at 2 with four spare groups along the north strip: core_clk tree 4428 um; detailed routing not started
tile_groute_la2_20b,arb_tile,groute,-36.7,-36.7,29.2,0,,,abfc7bd,release 2.0 at 2 with every spare group over the spine: core_clk tree 3449 um; one clock-gate enable fails
tile_route_20b,arb_tile,eco,15.3,0,31.0,0,0,,abfc7bd,release 2.0 at 5 with every spare group over the spine; routed; spare check refused 136 tie cells added behind the spare tie nets
tile_groute_la2_20c,arb_tile,groute,-32.9,-32.9,28.4,0,,,f6a89ff,release 2.0 at 2 with the spares kept in every stage: the same clock-gate enable fails (signoff/pending)
tile_route_20c,arb_tile,eco,15.9,0,31.1,0,0,,f6a89ff,release 2.0 at 5 with the spares kept in every stage: routed +12.9 ps and +15.9 ps after the ECO stage; spare check passes
tile_signoff_20,arb_tile,signoff,21.4,0,10.5,,0,70944,f6a89ff,release 2.0 at 5: whole run with --record SIGNOFF PASS (29 checks) after the partition's run on the same GDS; the first run failed levels because the partition's GDS had been written again after its run
tile_groute_la2_20d,arb_tile,groute,12.0,0,31.6,0,,,a5d4c61,release 2.0 at 2 with each spine edge buffer on the free site nearest its place: the tx_valid buffer of u_port3 had stood 35 um off in the north strip
tile_route_la2_20d,arb_tile,eco,28.3,0,31.2,0,0,,a5d4c61,release 2.0 at 2 routed for the first time; the ECO stage repaired nothing
tile_route_20d,arb_tile,eco,15.2,0,31.4,0,0,,a5d4c61,release 2.0 at 5 with the edge buffers fixed: global route -7.6 ps (was -13.4); routed +6.5 ps and +15.2 ps after the ECO stage
tile_signoff_la2_20d,arb_tile,signoff,26.1,0,11.8,,0,70944,a5d4c61,release 2.0 at 2: whole run with --record SIGNOFF PASS (29 checks) after arb_port_la2's run on the same GDS
tile_signoff_20d,arb_tile,signoff,16.3,0,9.9,,0,70944,a5d4c61,release 2.0 at 5: whole run with --record SIGNOFF PASS (29 checks) after arb_port's run on the same GDS
release_20_la5,arb_tile,signoff,16.3,0,9.9,,0,70944,ff415f4,release 2.0 run at 5 from a clean clone with the release bars: arb_port SIGNOFF PASS (29 checks; +34.2/+16.4 ps) and arb_tile SIGNOFF PASS (30 checks); every own check passed; flat +16.0/+3.5 ps
release_20_la2,arb_tile,signoff,26.1,0,11.8,,0,70944,ff415f4,release 2.0 run at 2 in the same clone: arb_port_la2 SIGNOFF PASS (29 checks; +44.7/+17.6 ps) and arb_tile_la2 SIGNOFF PASS (30 checks); every own check passed; flat +28.6/+11.9 ps
fast_port_place_1,arb_port,place,26.0,0,33.9,126,,12917,52f0091,1.125 GHz grade first pass: base scripts and settings at 888.889 ps; 2048 SLVT (7.5%); utilization 53.7% placed
fast_port_signoff_1,arb_port,signoff,28.2,0,16.6,,0,12917,52f0091,1.125 GHz grade first pass: whole run with --record SIGNOFF PASS (28 checks); 29125 cells; 10.4% SLVT; 50.3 mW
fast_tile_groute_1,arb_tile,groute,15.5,0,10.8,0,,70944,52f0091,1.125 GHz grade first pass: global route without overflow; station clock gates lead by 112.7 to 117.5 ps at SS
fast_tile_signoff_1,arb_tile,signoff,17.4,0,10.6,,0,70944,52f0091,1.125 GHz grade first pass: whole run with --record SIGNOFF PASS (29 checks) after arb_port_fast's run on the same GDS; flat +15.8/+10.7 ps; every own check passed
fast_port_cts_margin,arb_port,cts,16.1,0,20.0,,,12917,5ba865b,1.125 GHz grade: setup repair to a 30 ps margin at the clock tree (cts_setup_margin 30); 10.8 ps worse than without; SLVT unchanged; stopped and not kept
fast_port_cts_slvt,arb_port,route,16.2,0,,,,12917,5ba865b,1.125 GHz grade with a swap step in the clock-tree stage that was not committed: 112 cells of paths within 45 ps given SLVT after the clock tree's setup repair; +2.4 ps taken back by the hold repair; flow's routed figure 16.2 against 16.5; not kept
base21_signoff,arb_tile,signoff,16.3,0,9.9,,0,70944,c8c1d5d,base at 5 with the period read from the configuration: DEFs byte-identical to release 2.0; make signoff: arb_port SIGNOFF PASS (29 checks) and arb_tile SIGNOFF PASS (30 checks); every own check passed; flat +16.0/+3.5 ps
la2_21_signoff,arb_tile,signoff,26.1,0,11.8,,0,70944,c8c1d5d,derivative at 2 with the period read from the configuration: DEFs byte-identical to release 2.0; make signoff-la2: arb_port_la2 SIGNOFF PASS (29 checks) and arb_tile_la2 SIGNOFF PASS (30 checks); every own check passed; flat +28.6/+11.9 ps
fast_port_branch_1,arb_port,route,18.3,0,17.1,,,12917,8f27778,1.125 GHz grade: register-file inputs split off their 44 shared nets and padded on their own branch (58 buffers) before hold repair; the step of 8f27778 without its setup filter; sign-off timing alone (--only timing); free_cell[7] +101.8 ps but the slot arbiter's paths at +18.3 ps; not kept
fast_port_branch_2,arb_port,route,25.5,0,16.5,,,12917,8f27778,1.125 GHz grade: the same step on the 21 nets whose logic loads lay within 150 ps of setup (27 buffers); sign-off timing alone; free_cell[7] +119.9 ps but the lookahead's paths at +25.5 ps; not kept (e45d8ea)
fast_tile_vt_cts,arb_tile,route,16.9,0,10.6,,,70944,0ff3e41,1.125 GHz grade: SLVT for 112 cells of the counters' paths within 45 ps in the clock-tree stage (hook not committed); sign-off timing alone; the repair at global route sized them back to LVT; not kept
fast_tile_vt_eco,arb_tile,route,23.4,0,10.6,,,70944,dd64440,1.125 GHz grade: the same swap in the ECO stage on the routed tile (145 cells) on the first-pass partition; sign-off timing alone; counter paths from +33.8 ps; kept
fast_tile_signoff_2,arb_tile,signoff,23.4,0,10.6,,0,70944,dd64440,1.125 GHz grade with the tile's ECO swap: whole run with --record SIGNOFF PASS (29 checks) after arb_port_fast's (28 checks; partition byte-identical to the first pass); flat +17.3/+10.7 ps; macro pins 38.9 ps; every own check passed
release_21_la5,arb_tile,signoff,16.3,0,9.9,,0,70944,2184c49,release 2.1 run at 5 from a clean clone with the release bars: arb_port SIGNOFF PASS (29 checks; +34.2/+16.4 ps) and arb_tile SIGNOFF PASS (30 checks); DEFs byte-identical to release 2.0; every own check passed with release-eq against release 2.0 at 5 and 2
release_21_la2,arb_tile,signoff,26.1,0,11.8,,0,70944,2184c49,release 2.1 run at 2 in the same clone: arb_port_la2 SIGNOFF PASS (29 checks; +44.7/+17.6 ps) and arb_tile_la2 SIGNOFF PASS (30 checks); DEFs byte-identical to release 2.0; every own check passed
release_21_fast,arb_tile,signoff,23.4,0,10.6,,0,70944,2184c49,release 2.1 run of the 1.125 GHz grade in the same clone: arb_port_fast SIGNOFF PASS (29 checks; +28.2/+16.6 ps) and arb_tile_fast SIGNOFF PASS (30 checks); flat +17.3/+10.7 ps; every own check passed; three hand-offs read back
eco_ro_write_stage,arb_tile,eco,15.2,0,11.9,,0,70944,cada1b5,read-only write ECO stage on the routed base tile: 10 spares of spare_07 and spare_05; 23 nets routed with every other net held; 0 router violations; clock at the partitions' and macro's pins +1.9 ps at SS and +0.9 ps at FF (coupling of the buffered ahb_hsize[1] to the core_clk port net); the router's own timing
eco_ro_write_la2_stage,arb_tile,eco,28.3,0,11.9,,0,70944,cada1b5,the same stage on the derivative's tile: the same 10 spares; 23 nets; clock arrival unchanged within 0.02 ps
eco_ro_write_fast_stage,arb_tile,eco,29.4,0,10.5,,0,70944,cada1b5,the same stage on the grade's tile: the same 10 spares; 23 nets; clock arrival unchanged within 0.02 ps
eco_ro_write_signoff,arb_tile,signoff,16.3,0,11.7,,0,70944,cada1b5,base ECO level whole run with --record: SIGNOFF PASS (30 checks); frozen 15 of 15 items; 0 cells added removed resized or moved; 23 nets rerouted; flat +16.0/+3.6 ps; summed drop 1.21% VDD; every own check passed
eco_ro_write_la2_signoff,arb_tile,signoff,26.1,0,11.8,,0,70944,cada1b5,derivative's ECO level whole run with --record: SIGNOFF PASS (30 checks); 0 cells changed; 23 nets rerouted; flat +28.6/+11.9 ps; every own check passed
eco_ro_write_fast_signoff,arb_tile,signoff,25.1,0,10.6,,0,70944,cada1b5,grade's ECO level whole run with --record: SIGNOFF PASS (30 checks); 0 cells changed; 23 nets rerouted; tile setup +25.1 against +23.4 ps because the input budget of xb1_valid now counts from another register's clock; flat +17.3/+10.7 ps; every own check passed
release_22_la5,arb_tile,signoff,16.3,0,11.7,,0,70944,0dcc8a1,release 2.2 run at 5 from a clean clone with the release bars: arb_port SIGNOFF PASS (29 checks; +34.2/+16.4 ps) and arb_tile SIGNOFF PASS (30 checks; +16.3/+9.9 ps) on DEFs byte-identical to release 2.1; arb_tile_ro_write SIGNOFF PASS (31 checks; 0 cells changed; 23 nets rerouted); ECO flat +16.0/+3.6 ps; every own check passed
release_22_la2,arb_tile,signoff,26.1,0,11.8,,0,70944,0dcc8a1,release 2.2 run at 2 in the same clone: arb_port_la2 SIGNOFF PASS (29 checks; +44.7/+17.6 ps) and arb_tile_la2 SIGNOFF PASS (30 checks) on DEFs byte-identical to release 2.1; arb_tile_la2_ro_write SIGNOFF PASS (31 checks; 0 cells changed; 23 nets rerouted); ECO flat +28.6/+11.9 ps; every own check passed
release_22_fast,arb_tile,signoff,25.1,0,10.6,,0,70944,0dcc8a1,release 2.2 run of the 1.125 GHz grade in the same clone: arb_port_fast SIGNOFF PASS (29 checks; +28.2/+16.6 ps) and arb_tile_fast SIGNOFF PASS (30 checks; +23.4/+10.6 ps) on DEFs byte-identical to release 2.1; arb_tile_fast_ro_write SIGNOFF PASS (31 checks; 0 cells changed; 23 nets rerouted); ECO flat +17.3/+10.7 ps; every own check passed; three ECO hand-offs read back
peak_rate_one_channel,arb_port,bench,,,,,,,e7fda67,seeds 1 to 1000 at each LOOKAHEAD 2 to 6 with one channel of one- and two-image messages (make rate-runs): least 31021; 31866; 31987; 31994; 31994 bytes per kcycle; runs below 32000: 1000; 1000; 389; 26; 22; every late start a missed boundary; requirement not met and listed
release_23_la5,arb_tile,signoff,16.3,0,11.7,,0,70944,2a1ca88,release 2.3 run at 5 from a clean clone with the release bars: arb_port SIGNOFF PASS (29 checks; +34.2/+16.4 ps); arb_tile SIGNOFF PASS (30 checks; +16.3/+9.9 ps); arb_tile_ro_write SIGNOFF PASS (31 checks); all DEFs byte-identical to release 2.2; flat +16.0/+3.5 ps; ECO flat +16.0/+3.6 ps; every own check passed
release_23_la2,arb_tile,signoff,26.1,0,11.8,,0,70944,2a1ca88,release 2.3 run at 2 in the same clone: arb_port_la2 SIGNOFF PASS (29 checks; +44.7/+17.6 ps); arb_tile_la2 SIGNOFF PASS (30 checks); arb_tile_la2_ro_write SIGNOFF PASS (31 checks); DEFs byte-identical to release 2.2; flat +28.6/+11.9 ps; every own check passed
release_23_fast,arb_tile,signoff,25.1,0,10.6,,0,70944,2a1ca88,release 2.3 run of the 1.125 GHz grade in the same clone: arb_port_fast SIGNOFF PASS (29 checks; +28.2/+16.6 ps); arb_tile_fast SIGNOFF PASS (30 checks; +23.4/+10.6 ps); arb_tile_fast_ro_write SIGNOFF PASS (31 checks); DEFs byte-identical to release 2.2; flat +17.3/+10.7 ps; every own check passed; three ECO hand-offs read back
peak_rate_chain,arb_port,bench,,,,,,,78f1a5e,seeds 1 to 1000 at each LOOKAHEAD 2 to 6 of both traffics (make rate-runs): one- and two-image messages of random classes and one-image messages of one class; every run 32000 bytes per kcycle with no late start; release 2.3's rule (make rate-landed-fails) misses in every run: 31251 to 31942 mixed at 2 and 3 and 28445 with one class at 2 to 4
tile_reset_shared,arb_tile,groute,-83.2,-353.7,29.8,0,,,b3e5621,partition with the flit-chain rule: synthesis put the partitions' core_rst_n on one inverter with 98 top reset gates (15 in release 2.3) and keep_spine_edges kept that net from repair; rst_sync_n to the stations' data gates through tx_valid -83 ps and to the partitions' reset pins -69 ps; route refused (-84.4 beyond the 20 ps that routing may close); release 2.3's tile rebuilt on the same machine: -7.6 ps at global route
tile_reset_clone,arb_tile,groute,29.3,0.0,27.4,0,,,43dee7c,placement clones the partitions' core_rst_n driver at the synchronizer and frees the old net for repair; placement -23.4 ps; clock tree -51.6 ps; global route +29.3 ps at SS; FF hold +10.5 ps
signoff_24_la5,arb_tile,signoff,39.6,0,12.1,,0,70944,5129aa5,release 2.4 record run at 5 in a fresh clone (make signoff SIGNOFF_RECORD=1): arb_port SIGNOFF PASS (28 checks; +42.5/+17.6 ps); arb_tile SIGNOFF PASS (29 checks; +39.6/+12.1 ps); arb_tile_ro_write SIGNOFF PASS (30 checks); flat +36.2/+10.9 ps; ECO flat +36.2/+9.3 ps; every own check passed; release-bar runs on e0c6bb3 SIGNOFF PASS with 29/30/31 checks
signoff_24_la2,arb_tile,signoff,27.4,0,10.3,,0,70944,5129aa5,release 2.4 record run at 2 in the main build on the design files of 5129aa5 (make signoff-la2 SIGNOFF_RECORD=1): arb_port_la2 SIGNOFF PASS (28 checks; +36.0/+13.1 ps); arb_tile_la2 SIGNOFF PASS (29 checks); arb_tile_la2_ro_write SIGNOFF PASS (30 checks); flat +25.9/+10.5 ps; every own check passed; release-bar runs on e0c6bb3 SIGNOFF PASS with 29/30/31 checks
signoff_24_fast,arb_tile,signoff,32.9,0,9.1,,0,70944,5129aa5,release 2.4 record run of the 1.125 GHz grade in the fresh clone (make signoff-fast SIGNOFF_RECORD=1): arb_port_fast SIGNOFF PASS (28 checks; +27.4/+16.2 ps); arb_tile_fast SIGNOFF PASS (29 checks; +32.9/+9.1 ps); arb_tile_fast_ro_write SIGNOFF PASS (30 checks); flat +18.7/+10.4 ps; every own check passed; release-bar runs on e0c6bb3 SIGNOFF PASS with 29/30/31 checks
