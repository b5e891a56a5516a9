Floorplan of arb_port
=====================

The port partition holds three message queues, each of four 64x64 data SRAMs
and one 32x46 descriptor SRAM, and the logic that packs their images into
flits. Data enters on the north edge from the crossbar, is written into the
data SRAMs, and leaves on the east edge towards the spine as flit beats. The
floorplan follows that flow: the data SRAMs stand in two rows along the north
and south edges, the datapath runs east between the rows, and the descriptor
SRAMs, the look-ahead window, the slot arbiter and the CRC stage sit at the
east end beside the ``tx_*`` pins. The flow scripts in ``flow/arb_port/``
build it, and ``scripts/check_floorplan.py`` holds the placed database to it.

.. image:: images/arb_port_layout.png
   :width: 600

The picture shows the routed partition with its M4 and M5 wires, north up.

Outline
-------

The partition is 122.040 um wide and 105.84 um high. The tile places it R0
and MY at origins that are multiples of 0.432 um, the common pitch of the
placement sites, M3 and M5. The height is 245 such steps. The width has one
more rule to meet, because a north or south pin at x in the R0 copy lands at
W - x in the MY copy. The M5 tracks lie at 0.012 + 0.048 k um, so the
mirrored pin is on a track of the top exactly when W - 0.024 is a multiple of
0.048 um. A width of 0.432 n + 0.216 um is a whole number of sites and leaves
W mod 0.048 = 0.024, so it meets that rule. The M3 tracks (0.009 + 0.036 k)
would need W mod 0.036 = 0.018, which no such width gives, so every north and
south pin is on M5 alone. The floorplan check fails a width of any other form
and a north or south pin on any other layer or off the tracks in either copy.

The die is 392 rows of 0.27 um high. The core leaves the first and the last
row free and holds 390 rows, because a row on the die edge would put half of
its rails, and of its cells' supply pins, outside the partition, where the
top's wires run.

The width comes from the utilization target, 54% of the core counted over
cells, taps and SRAMs on the routed database. The height stays at 392 rows,
because the depth of the PHY column fixes the tile's height.

=================================================== ============
figure                                              value
=================================================== ============
SRAM area, 12 x 8.36 x 28.0 + 3 x 6.08 x 16.8 um    3,115 um2
taps                                                78 um2
cells at placement (22,995 cells synthesized)       3,591 um2
allowance for the tree, hold repair and routing     4% of cells
cells on the routed database                        3,735 um2
used area                                           6,928 um2
core for 54%                                        12,830 um2
core height, 390 rows                               105.30 um
core width                                          121.84 um
next width of 0.432 n + 0.216 um (n = 282)          122.040 um
=================================================== ============

The current placement has 3,667 um2 of cells, 2% more than the placement
that the width was derived from, and the clock tree and the hold repair at
both corners add another 4%. The routed database has 3,808 um2 of cells and
fills 54.5% of the 12,851 um2 core, half a point over the target.
The wider partition makes the tile's outline 4 x 16.2 = 64.8 um longer than
the architecture's square of 105.84 um. If the synthesized area grows by more
than about 1%, the width must be derived again.

Register files
--------------

The data SRAMs stand upright, 8.36 um wide and 28.0 um high, with all their
pins on one long edge in M4. Each queue's SRAMs 0 and 1 (bits 0 to 127 of a
beat) are in the north row and SRAMs 2 and 3 (bits 128 to 255) in the south
row. In each row the two SRAMs of a queue face each other across a 10 um
channel that holds the logic on their pins, so the west one is mirrored (MY in
the north row, R180 in the south row) and the east one is not (R0 and MX). The
south row is flipped so that, in both rows, the 2.3 um of the SRAM edge that
carries no pins lies against the die edge. Along each pin edge the read data
come first from the band, then the write data, the addresses and the write
mask, whose pins are each tied high next to the pin.

=================================== ===================== ====================
item                                x (um)                y (um)
=================================== ===================== ====================
``.io`` pair                        0.00 to 26.72         both rows
``.cache`` pair                     27.80 to 54.52        both rows
``.mem`` pair                       55.60 to 82.32        both rows
north row                                                 77.62 to 105.62
south row                                                 0.30 to 28.30
datapath band                       0.00 to 122.04        28.30 to 77.62
descriptor SRAM ``.io`` (MY)        83.40 to 89.48        88.80 to 105.60
descriptor SRAM ``.cache`` (R0)     97.48 to 103.56       88.80 to 105.60
descriptor SRAM ``.mem`` (R180)     83.40 to 89.48        0.31 to 17.11
CRC stage region                    84.00 to 121.50       18.00 to 88.00
=================================== ===================== ====================

The SRAMs stand one row in from the north and south edges, moved by up to
0.05 um so that their pins fall on the M4 tracks. The pairs of neighbouring
queues stand back to back 1.08 um apart. The 49.3 um band between the rows
reaches the east edge with no macro in it, because nothing can cross an SRAM
east to west on M1 to M5. The ``.io`` and ``.cache`` descriptor SRAMs face
each other across an 8 um channel in the north-east corner, and the ``.mem``
one faces east in the south-east corner, so all three stand out of the band
and beside the window logic. The east region from 82.32 to 122.04 um holds
the window, the slot arbiter and the CRC stage next to the ``tx_*`` pins.

Rows stop 0.54 um short of the side edges of every SRAM, which gives the
keep-out round the macros and room for the pins' first vias. At the edges
that face the band they stop 1.62 um (six rows) short, because there the pin
nets of two SRAMs turn out of each channel into the band. Every row piece,
the 8.9 um rows in the channels too, gets a tap cell at both ends, and taps
stand every 25 um along the longer rows. A soft placement blockage covers
each 10 um channel along the height of its SRAMs. It keeps the global placer
from filling the channels, whose routes already carry the pins of two SRAMs,
and still lets the legalizer put ties and buffers next to the pins
(``runs/arb_port_channels.rst``).

Placement
---------

The CRC stage is the ``tx_data``, ``crc_state`` and ``crc_tail`` registers of
the flit datapath and the XOR trees that feed them from the beat register,
about 5,300 cells. The place script finds it by walking back from those
registers to the registers before them, and holds it in the CRC stage region
of the table above while the cells are spread. Left free, the placer put it
among the SRAM buses in the west half of the band, where the beat crossed the
band to the trees and the 256 ``tx_data`` bits crossed it again to the east
edge (``runs/arb_port_congestion.rst``). The region is taken out once the
cells are legal, so the DEF carries none. The beat register and its mux stay
between the SRAM pairs, and only the 256 beat bits cross to the east end.

The timing-driven placement is also routability driven. It swells cells
wherever the global routes ask for more than nine tenths of the tracks, which
happens at the channel mouths.

Pins
----

====================================== ======== ======= ======================
pins                                   edge     layer   count
====================================== ======== ======= ======================
``core_clk``                           north    M5      1, at x = 61.020 um
``xb_*``, ``scan_en``                  north    M5      333
``tx_*``, ``lp_*``, ``cfg_*``,         east     M4      296
``sts_*``, ``core_rst_n``
``scan_in``, ``scan_out``              south    M5      16
====================================== ======== ======= ======================

The ``xb_*`` pins lie straight below the top's crossbar ports, and the spine
pins on the edge that faces the spine (east in R0, west in MY). The clock pin
is the M5 track in the middle of the north edge, which lands on the same
point in both copies. The scan chain pins go on the south edge, which carries
no functional pin and lies along the tile's 2.16 um margin, where the chains
pass from one partition to the next. ``scan_en`` stands on the north edge,
below the top's strip that holds its buffer, because a wire from there to
the south edge of an outer copy broke the pin's slew limit. The pin placer orders the pins of each
edge after a first spread of the cells, and keeps them off the M5 straps and
off the spans of the north and south edges where an SRAM stands. A pin above
an SRAM would reach the band only over it, and the SRAM's inner edge then
became the most crowded place of the first global route. The free spans of
the north edge (the channels, the gaps between pairs and the east region,
about 59 um) hold the 332 crossbar pins at two tracks apart.

Power
-----

M1 and M2 rails of 0.018 um follow the rows at 0.54 um pitch for each supply.
VDD and VSS straps of 0.12 um on M5, 0.192 um apart, repeat every 5.4 um across
the whole partition and over the SRAMs, where vias join them to the SRAMs' own
M4 supply bars. The VSS straps lie at x = 1.350 + 5.4 k um and the VDD straps
at 1.542 + 5.4 k um. A second set of 19 pairs, 2.7 um east of the first from
x = 4.050 um to 101.442 um, halves the pitch over the register-file columns.
The M5 straps are the partition's supply pins, on which the top's M6 straps
land. The partition's share of the static drop is 0.8%, and its analysis is
fed only at those landings. The top lands on every strap every 10.8 um, VSS
at y = 3.0 + 10.8 j um and VDD at 5.3 + 10.8 j um (j = 0 to 9), so that no
stretch of a strap longer than 5.6 um at the south or north edge is left
without a landing of its net. The sign-off configuration includes these
points from ``signoff/arb_port.sources.toml``, which ``make port-sources``
generates from the landings that the top's grid step records.

Routing
-------

Signals route on M1 to M5 and the clock on M4 and M5. Nothing of the
partition lies above M5, so the top can cross it on M6 and M7. The global
router keeps a share of each layer free for the detailed router:

====== ========== ====================================================
layer  share kept reason
====== ========== ====================================================
M1     0.50       the cells' own pins
M2     0.20       pin access and the rails
M3     0.15       vertical, with the SRAM pin nets in the channels
M4     0.05       horizontal, no cell pins
M5     0.05       vertical, no cell pins, the straps already counted
====== ========== ====================================================

Only M2 and M4 run east to west, and the straps' vias to the rails take about
a seventh of their tracks at every strap, so the band's horizontal tracks are
the scarce resource. The clock tree is estimated on the M5 wire values, the
layer that carries most of it. Fill cells of each threshold voltage, fillers and decaps,
go into the rows before the detailed route, so that the router sees them.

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

Spare cells
-----------

The partition carries 20 groups of spare cells, so that a later fix of the
function can be made in metal alone and the base layers stay as released.
They are not logic added for size. They serve no function until such an ECO
uses them, and they are not counted among the synthesized cells. Each group
holds eleven cells of the R flavour in the smallest sizes that the flow
allows:

=================== ===== ===========================================
cell                count use
=================== ===== ===========================================
SDFHx1              1     a register, clocked from ``core_clk``
NAND2x1, NOR2x1     2 + 2 two-input logic
INVx1, BUFx2        1 + 1 inversion and a short repeater
XOR2x1              1     parity, as in the CRC trees
AOI22x1, OAI22x1    1 + 1 a two-way select or an and-or term
TIELOx1             1     holds every input of the group
=================== ===== ===========================================

A group is 4.968 um of row and covers 1.341 um2, so the 20 groups take
26.8 um2, 0.21% of the 12,851 um2 core. The cells are named
``spare_NN_FUNCTION`` (``spare_07_xor2``), and the tie net of a group is
``spare_NN_low``.

The groups stand on a lattice of 20.34 x 21.06 um, a sixth of the die's
width and a fifth of the core's height, with its first point at 9.15 um and
11.85 um. Of its 36 points in the die, 20 fall in the standard-cell area:
the three rows of six in the band between the SRAM rows (32.91, 53.97 and
75.03 um up), and one point each in the control area at the east end, north
and south of the band (110.85 um across). The rest lie in an SRAM, its halo
or a channel between a pair, or within the 5 um pin band at the die's edge,
and the flow drops them. The flow stops unless exactly 20 points remain.

Every cell in the band lies within half a lattice diagonal of a point,
14.6 um. The farthest cells are the input buffers at the south ends of the
SRAM channels, up to 32.6 um below the first band row and up to 9 um beside
it, which gives 33.9 um. The legalization moves a group's cells by up to
3.4 um from their point. The bound is therefore 36 um, the straight distance
between cell centres from any standard cell to the nearest spare of each
function.

The spares are added at the end of placement, after the chains and the
``scan_en`` tree, so that neither takes them, and before the clock tree.
Every other cell is held while they are legalized. Their supplies and their
tie connections are made first, and then the gates and tie nets are kept
from repair, because the database refuses to connect a pin of a kept cell
and global connection skips it. The flops stay free through the clock tree,
which takes them as sinks and balances them with the rest, and are kept
from the timing repair that follows. An ECO that uses a spare flop therefore
shifts no insertion delay. Every output is left open, and no spare is on a
chain.

=================================== ============ ============
figure                              LOOKAHEAD 5  LOOKAHEAD 2
=================================== ============ ============
utilization at placement, spares in 53.6%        52.4%
farthest cell from a spare          34.4 um      33.9 um
utilization routed                  see below    see below
=================================== ============ ============

The figures at placement are the floorplan check's on the placed databases
of the layout runs at commit f9c5dc3.

Congestion
----------

Before the CRC region the first global route was over capacity along the
middle of the band, on the horizontal layers, where the CRC trees sat among
the SRAM buses. With the region, the routability-driven placement and the
wider halo, what is left lies at the channel mouths, in the gcells that
straddle an SRAM's pin edge, and along the 0.22 um strip above the north
SRAMs. Every such edge is over by one or two tracks on one layer, with free
tracks on the others, and the detailed router ends with no violation. See the
run records in ``runs/`` for the figures and the pictures.

Settings by configuration
-------------------------

The partition is built in three configurations by the same scripts. Only
the settings in the table differ between them, and every other figure of
this page (outline, register-file places, pins, grid, placement density,
repair margins, scan and spares) is the same in all three.

=========================== ============ ============ ============ ===============================
setting                     base         derivative   1.125 GHz    reason
                                                      grade
=========================== ============ ============ ============ ===============================
``ARB_LOOKAHEAD``           5            2            5            the function of the
                                                                   configuration
period of ``core_clk``      941.176 ps   941.176 ps   888.889 ps   the grade's clock, which the
                                                                   constraints read from the
                                                                   configuration
register files in the drop  2.5, 1.0 mW  2.5, 1.0 mW  2.65, 1.06   their power follows the clock
analysis                                              mW           (the grade's limits)
stage settings file         none         none         none         the grade meets every figure
                                                                   with the base's; the trial
                                                                   step for the register files'
                                                                   hold gained no setup
=========================== ============ ============ ============ ===============================

A configuration whose stage settings differ from the base's names a file of
them in ``PORT_STAGE_SETTINGS`` (the Makefile's settings of the
configuration), which the flow reads after its own settings. The grade
needs none. Two settings tried on it are in the run record of its first
pass, section Levers, and a step that gave the register files' inputs a
padded branch of their own is in the run record of its closure. At the grade the partition fills 53.7% of its
core at placement and 55.1% routed, with 10.4% of its cells SLVT.
