Congestion of the first global route
====================================

On the 122.040 um partition the first global route after placement was over
capacity on 1,442 gcell edges, almost all horizontal. Summed in 6 um columns,
the overflow stood in the west half of the band, from x = 24 to 60 um, over
its whole height, and peaked in the columns of the M5 straps, where the
straps' via stacks to the rails take about a seventh of the M2 and M4 tracks
(capacity 15 or 16 against 18 between straps)::

  overflow: 1442 gcell edges over capacity, 2434 tracks in all
  [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill, up to 133% near (46.7, 0.0) um.

The nets across x = 45 um were counted from the placed DEF. Of 1,674, 413
came from XOR2 and XNOR2 gates, the CRC trees, and the histogram of the flit
datapath's cells showed the trees, ``tx_data`` and ``crc_state`` spread over
x = 0 to 70 um, far from the ``tx_*`` pins on the east edge. The beat thus
crossed the band to the trees, and ``tx_data`` crossed it again to the pins,
among the write bus (every bit of a beat goes to the same SRAM of all three
queues) and the read data of the 12 data SRAMs. A lower density (0.45) cut
the overflow to 155 edges with one seed and 911 with the next, so it only
moved the trees by chance.

The place script now finds the CRC stage by walking back from the
``tx_data``, ``crc_state`` and ``crc_tail`` registers to the registers before
them (384 registers and 5,258 gates) and holds it in a region of the east
end, x 84 to 121.5 um and y 18 to 88 um, while it spreads the cells. The
overflow fell to 667 edges with the same seed and settings. What was left lay
at the mouths of the SRAM channels, in the gcells that straddle an SRAM's pin
edge, where the read data of two SRAMs and the crossbar pins of the channel
turn into the band, and along the 0.22 um strip above the north SRAMs.

Three more changes followed, each judged at the global route after the
clock tree:

- Signals route on M1 to M5, and the router keeps shares of 0.5, 0.2, 0.15,
  0.05 and 0.05 on M1 to M5 in place of 0.25 on M2 to M5. A detailed route of
  the clock-tree database at these shares, with 39 edges still over, ended
  with no violation in 54 s, so the flat 0.25 kept far more than the router
  needs on M4 and M5, which carry no cell pins.
- The timing-driven placement is also routability driven, and swells cells
  where the routes ask for more than 0.9 of the tracks.
- Rows stop 1.62 um short of the SRAM edges that face the band, in place of
  0.54 um, which leaves the corners of the channel mouths free of cells.

=========================================== ============ ============ ===========
run                                         edges over   tracks over  WNS at SS
=========================================== ============ ============ ===========
first global route after placement          1,442        2,434        +46.3 ps
CRC stage in the east region                667          974          +47.7 ps
the same with the new layer shares          200          303          +47.7 ps
and M1 for signals                          48           57           +56.7 ps
and routability-driven placement            16           25           +37.8 ps
and the wider halo at the band              20           37           -7.6 ps
=========================================== ============ ============ ===========

The table's figures are at placement, with ideal clocks. After the clock tree
and 931 hold buffers, the route stage's first global route had 48 edges over
without the wider halo and 32 with it (49 tracks). Every line of the report
that is left is over by one or two tracks on one layer, with free tracks on
the others (``capacity:16 usage:15 congestion:1``), at the SRAM pin edges of
the channel mouths and in the strip above the north SRAMs. The placement's
WNS of -7.6 ps was repaired at the clock tree (+31.1 ps with both corners
loaded).

These were tried and dropped, each against the same settings:

- Straps at 10.8 um in place of 5.4 um: 1,886 edges, no gain, and the drop
  over the SRAMs would have doubled.
- VDD and VSS straps 2.7 um apart in place of 0.192 um: 62 edges against 48.
- No crossbar pins in the ``.cache`` channel: 297, 98 and 442 edges with
  three seeds against 48, 74 and 67, because the pins moved to the ``.io``
  and ``.mem`` channels. Half of the channel closed: 43 edges after the tree
  against 48.
- A soft blockage 3 um into the band below each channel: 217 edges against
  200. A hard one stopped the legalizer on the end caps under it.
- Rows 2.7 um short of the SRAMs: 50 edges after the tree against 25.

The global route was never brought to zero. The route stage therefore routes
with the remaining overflow, and its detailed route ended with no violation
(``runs/arb_port_route.rst``). The channels stay at the architecture's 10 um;
a wider channel at the cost of the east region is the next step if a later
netlist does not route.
