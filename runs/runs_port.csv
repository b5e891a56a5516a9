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
port_early_0,arb_port,early,,,,,,,6252005,SIGNOFF FAIL: sdc 12 of 20; scan ports, the clock and the shift mode had no timing.port entry
port_early_1,arb_port,early,,,,,,,6252005,SIGNOFF PARTIAL on 4_place.def: lock placement sdc constrained exceptions passed
port_place_9,arb_port,place,38.8,0,41.1,2162,,6801,6252005,pins kept off the SRAM spans of the north and south edges; 1255 gcell edges over capacity; 53.0%; abstract written from this run
port_cts_3,arb_port,cts,28.0,0,30.3,,,6840,6252005,first clock tree; hold repaired at SS only; 53.3%; setup skew 189 ps
port_equiv_2,arb_port,equivalence,,,,,,,6252005,placed netlist of port_place_9 equivalent to the RTL with scan_en held at 0
port_early_2,arb_port,early,,,,,,,6252005,SIGNOFF PARTIAL on the 4_place.def of port_place_9
