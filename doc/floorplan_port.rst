Floorplan of arb_port
=====================

The port partition holds three message queues, each of four 64x64 data SRAMs
and one 32x46 descriptor SRAM, and the logic that packs their images into
flits. Data enters on the north edge from the crossbar, is written into the
data SRAMs, and leaves on the east edge towards the spine as flit beats. The
floorplan follows that flow: the data SRAMs stand in two rows along the north
and south edges, the datapath runs east between the rows, and the descriptor
SRAMs, the look-ahead window and the slot arbiter sit at the east end beside
the ``tx_*`` pins. The flow scripts in ``flow/arb_port/`` build it, and
``scripts/check_floorplan.py`` holds the placed database to it.

Outline
-------

The partition is 121.824 um wide and 105.84 um high. Both are multiples of
0.432 um, the common pitch of the placement sites, M3 and M5, so that the R0
and MY copies in the tile see their pins on the same tracks as long as every
origin is a multiple of 0.432 um too. The die is 392 rows of 0.27 um high. The
core leaves the first and the last row free and holds 390 rows, because a
row on the die edge would put half of its rails, and of its cells' supply
pins, outside the partition, where the top's wires run.

The width comes from the utilization target, 54% of the core counted over
cells, taps and SRAMs on the routed database. The height stays at 392 rows,
because the depth of the PHY column fixes the tile's height.

=================================================== ============
figure                                              value
=================================================== ============
SRAM area, 12 x 8.36 x 28.0 + 3 x 6.08 x 16.8 um    3,115 um2
taps                                                76 um2
cells at placement (22,995 cells synthesized)       3,591 um2
allowance for the tree, hold repair and routing     4% of cells
cells on the routed database                        3,735 um2
used area                                           6,926 um2
core for 54%                                        12,826 um2
core height, 390 rows                               105.30 um
core width                                          121.80 um
next multiple of 0.432 um                           121.824 um
=================================================== ============

The width was derived from a placement of the same netlist that had 3,591 um2
of cells. The current placement has 3,609 um2 and fills 53.0% of the
12,828 um2 core, and 53.3% after the clock tree, with hold repaired at SS. That
leaves 0.7 points, about 90 um2, for hold repair at the fast corner and for
routing. On the architecture's square of 105.84 um the same cells would fill
62% of the routed core. The wider partition makes the tile's outline
4 x 15.984 = 63.9 um longer. If the synthesized area grows by more than about
2%, the floorplan check fails at placement and the width must be derived
again.

Register files
--------------

The data SRAMs stand upright, 8.36 um wide and 28.0 um high, with all their
pins on one long edge in M4. Each queue's SRAMs 0 and 1 (bits 0 to 127 of a
beat) are in the north row and SRAMs 2 and 3 (bits 128 to 255) in the south
row. In each row the two SRAMs of a queue face each other across a 10 um
channel that holds the logic on their pins, so the west one is mirrored (MY in
the north row, R180 in the south row) and the east one is not (R0 and MX). The
south row is flipped so that, in both rows, the 2.3 um of the SRAM edge that
carries no pins lies against the die edge.

=================================== ===================== ====================
item                                x (um)                y (um)
=================================== ===================== ====================
``.io`` pair                        0.00 to 26.72         both rows
``.cache`` pair                     27.80 to 54.52        both rows
``.mem`` pair                       55.60 to 82.32        both rows
north row                                                 77.62 to 105.62
south row                                                 0.30 to 28.30
datapath band                       0.00 to 121.82        28.30 to 77.62
descriptor SRAM ``.io`` (MY)        83.40 to 89.48        88.80 to 105.60
descriptor SRAM ``.cache`` (R0)     97.48 to 103.56       88.80 to 105.60
descriptor SRAM ``.mem`` (R180)     83.40 to 89.48        0.31 to 17.11
=================================== ===================== ====================

The SRAMs stand one row in from the north and south edges, moved by up to
0.05 um so that their pins fall on the M4 tracks. The pairs of neighbouring queues stand back to back 1.08 um apart. The 49.3 um
band between the rows reaches the east edge with no macro in it, because
nothing can cross an SRAM east to west on M1 to M5. The ``.io`` and ``.cache``
descriptor SRAMs face each other across an 8 um channel in the north-east
corner, and the ``.mem`` one faces east in the south-east corner, so all three
stand out of the band and beside the window logic. The east region from 82.32
to 121.82 um holds the window, the slot arbiter and the flit datapath's last
stage next to the ``tx_*`` pins.

Rows stop 0.54 um short of every SRAM, which gives the keep-out round the
macros and room for the pins' first vias. Every row piece, the 8.9 um rows in
the channels too, gets a tap cell at both ends, and taps stand every 25 um
along the longer rows. A soft placement blockage covers each 10 um channel
along the height of its SRAMs. It keeps the global placer from filling the
channels, whose routes already carry the pins of two SRAMs, and still lets the
legalizer put buffers next to the pins (``runs/arb_port_channels.rst``).

Pins
----

====================================== ======== ======= ======================
pins                                   edge     layer   count
====================================== ======== ======= ======================
``core_clk``                           north    M5      1, at x = 60.924 um
``xb_*``                               north    M5      332
``tx_*``, ``lp_*``, ``cfg_*``,         east     M4      296
``sts_*``, ``core_rst_n``
``scan_in``, ``scan_out``, ``scan_en`` south    M5      17
====================================== ======== ======= ======================

The ``xb_*`` pins lie straight below the top's crossbar ports, and the spine
pins on the edge that faces the spine (east in R0, west in MY). The clock pin
is the M5 track nearest the middle of the north edge. The scan pins go on the
south edge, which carries no functional pin and lies along the tile's 2.16 um
margin, where the chains pass from one partition to the next. The pin placer
orders the pins of each edge after a first spread of the cells, and keeps them
off the M5 straps and off the spans of the north and south edges where an SRAM
stands. A pin above an SRAM would reach the band only over it, and the SRAM's
inner edge then became the most crowded place of the first global route. The
free spans of the north edge (the channels, the gaps between pairs and the east
region, about 59 um) hold the 332 crossbar pins at two tracks apart.

Power
-----

M1 and M2 rails of 0.018 um follow the rows at 0.54 um pitch for each supply.
VDD and VSS straps of 0.12 um on M5, 0.192 um apart, repeat every 5.4 um across
the whole partition and over the SRAMs, where vias join them to the SRAMs' own
M4 supply bars. The M5 straps are the partition's supply pins, on which the
top's M6 straps land. The partition's share of the static drop is 1.0%, and
its analysis is fed only at those landings.

Routing
-------

Signals route on M2 to M5 and the clock on M4 and M5, with M1 for the cells'
own pins. Nothing of the partition lies above M5, so the top can cross it on
M6 and M7.

Scan
----

After the floorplan every DFFHQN flop is replaced by the SDFH flop of the same
drive and threshold. After a first global placement the flops are cut into
eight vertical slabs of equal count, one for each chain, and each chain runs
up the west half of its slab and down the east half, so that both of its ends
come out next to the scan pins on the south edge. Flops whose names match
``*sync*.first*`` (a synchronizer's first stage) stay off the chains. The
``scan_en`` net reaches the flops through a tree of BUFx4 leaves, each for 24
neighbouring scan pins, under BUFx12 branches, each for 16 leaves. The test
enable of every clock gate is on ``scan_en`` too.

Congestion
----------

The first global route after placement is over capacity at the mouths of the
SRAM channels, where the pins of two SRAMs meet the band, and along the seam
between the ``.cache`` and ``.mem`` pairs in the middle of the band. See the
run records in ``runs/`` for the figures and the pictures.
