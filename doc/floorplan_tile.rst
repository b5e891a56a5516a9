Tile floorplan
==============

The tile ``arb_tile`` is a strip 619.704 um wide and 114.48 um high, held
between the crossbar on its north edge and the PHY column on its south edge.
It places four copies of the partition ``arb_port`` in two mirrored pairs about
a central spine, which holds the top's own logic and, at its south end, the
logical-PHY macro ``lphy_quad``. The floorplan is built by
``flow/arb_tile/floorplan.tcl`` and the power grid by ``flow/arb_tile/pdn.tcl``.
This page derives their sizes, so that you can check the scripts and their logs
against it.

Grid
----

Every partition origin is a whole number of 0.432 um, the common pitch of the
placement sites (0.054 um), M3 (0.036 um) and M5 (0.048 um). The top's M5
tracks start 0.012 um from the die's west edge. A pin that the partition has
on its own M5 track lands on a top track in an R0 copy at any such origin.
In a mirrored (MY) copy it lands on a track only if the partition's width is
an odd number of half M5 pitches (0.024 um more than a multiple of 0.048 um),
because the mirror takes the 0.012 um offset to the other side of the pitch.
A width of ``0.432 n + 0.216`` um does both: it is a whole number of sites and
of M3 tracks, and it keeps the mirrored pins on the tracks, so no copy has to
be moved off its grid position. The partition is 122.040 um wide
(0.432 x 282 + 0.216) and 105.84 um high. The floorplan checks every pin of
every copy against the top's tracks of its layer and stops on the first
partition width that breaks this rule. The rows are 0.27 um high.

The macro's origin is a whole number of 0.192 um, the smallest step that
holds both the M5 (0.048 um) and the M7 (0.064 um) track pitch, so its M5 and
M7 pins lie on the top's tracks.

Widths
------

The floorplan reads the partition's size from its abstract, so the outline
follows the partition as built. The channels and the spine have the nominal
widths of the architecture (8.208 um and 110.16 um), each widened to the least
width that puts the next origin on the 0.432 um grid. With the partition's
half-step width, that adds 0.216 um to each channel and to the spine. From
west to east:

===================== ========== ==========================================
part                  width (um) reason
===================== ========== ==========================================
west margin           2.16       5 steps of 0.432 um
``u_port0`` (R0)      122.040    the partition
channel               8.424      puts ``u_port1`` on the grid; under the
                                 10 um limit on plain channels
``u_port1`` (R0)      122.040
spine                 110.376    the macro and its 5 um halo (106 um), with
                                 2.188 um on each side; puts ``u_port2`` on
                                 the grid
``u_port2`` (MY)      122.040
channel               8.424
``u_port3`` (MY)      122.040
east margin           2.16
total                 619.704
===================== ========== ==========================================

The channels and margins take no cells. The channels carry the scan wires
between neighbouring partitions and the wires that climb from a partition's
pins to M6.

Heights
-------

From south to north:

===================== =========== =========================================
part                  height (um) reason
===================== =========== =========================================
south gap             2.16        8 rows, for the scan wires to the
                                  partitions' south edges
partitions            105.84      392 rows
keep-out              0.54        2 rows, free for access to the
                                  partitions' north pins
north strip           5.4         20 rows, for the port buffers and the
                                  clock trunk
pin margin            0.54        the die edge beyond the core, where the
                                  north pins sit clear of the straps
total                 114.48
===================== =========== =========================================

The core ends 0.54 um below the die's north edge, so that the power straps
stop short of the pins there. The macro is 24 um high and stands one row
(0.27 um) above the south edge, with a 5 um halo, so the spine's rows begin
29.43 um up, at the first row above the halo.

Placement of the blocks
-----------------------

==================== ========= ==================== ==========================
instance             turned    lower left (um)      note
==================== ========= ==================== ==========================
``u_port0``          R0        2.16, 2.16           outer west
``u_port1``          R0        132.624, 2.16        inner west
``u_port2``          MY        365.04, 2.16         inner east
``u_port3``          MY        495.504, 2.16        outer east
``u_lphy``           R0        261.888, 0.27        1364 steps of 0.192 um
==================== ========= ==================== ==========================

Every copy stands exactly where it is asked. The spine runs from 254.664 um
to 365.04 um, and the macro's centre lies 0.036 um east of the spine's centre
(309.852 um), because that is the nearest position on its 0.192 um step. The
floorplan log prints the positions as placed.

Rows
----

Rows stand only in the spine (from 255.204 um to 364.5 um, 0.54 um clear of
each inner partition, and from 29.43 um up) and in the north strip over the
whole width. The strips beside the macro in the spine's south end would be
under 3 um wide, which gets no tap, so they have no rows. Taps stand every
25 um in each row.

Keep-outs and blockages
-----------------------

- A placement blockage covers the macro and its 5 um halo.
- Routing blockages on M1 to M6 cover the macro, so none of the top's signals
  cross it below M7. They stop 0.456 um short of its north and south edges,
  where the macro's own obstructions already keep its pin bands clear.
- Over a partition only M6 (east-west) and M7 (north-south) are free, because
  the partition's abstract obstructs M1 to M5.
- Signals are routed on M2 to M7, and reach M1 only inside the cells' pins.
  M8 and M9 carry supply only.

Pins
----

================ ====== ============ =============================================
ports            edge   layer        position
================ ====== ============ =============================================
``xbN_*``        north  M5           directly above partition N's ``xb_*`` pin
``core_clk``     north  M5           the spine's centre
``ahb_*``,       north  M5 or M4     the east half of the spine, in one group
``fab_clk``
``core_rst_n``,  north  M5 or M4     the west half of the spine
``fab_rst_n``,
``scan_*``
``lane_*``       south  M5 or M7     straight below the macro's own pin, with
                                     its layer and width
================ ====== ============ =============================================

Each ``lane_*`` net runs from the macro's pin straight down to its port, a
stub of 0.27 um with no buffer (the design review, DR-13). The macro's
``link_up`` pins are on M7 on the south edge, in columns that carry no other
M7 pin, and their wires run north over the macro on M7 to the synchronizers
in the spine.

Buses across the inner partitions
---------------------------------

The spine side of the outer partitions (``tx_*``, ``lp_*``, ``cfg_*``,
``sts_*`` and ``core_rst_n`` of ``u_port0`` and ``u_port3``) faces the spine
across an inner partition. Each of these nets gets one buffer (``spine_edge*``,
BUFx4 or larger) in the spine's outermost columns, level with its pin, and
the wire between the buffer and the pin crosses the inner partition on M6
with no cell on it. About 300 nets of each outer partition are treated so.
The placement script fixes these buffers before global placement and keeps
their wires from repair, which would otherwise buffer them in the north strip
and lead them round the partition. It puts each buffer on the free site
nearest its place itself, walking inward from the edge in the rows above and
below. Left to the legalizer together with every unplaced cell of the top, a
few buffers went 10 to 43 um from their pins at both ``LOOKAHEAD`` values;
at 2, ``u_port3``'s ``tx_valid`` buffer stood 35 um away in the north strip,
and its path to the clock gate of ``u_station3`` missed setup at global route.
Pins below the spine's lowest row (the macro's blockage) take that row, up to
26 um below their level. The partition's output loads (22 fF in its
constraints) are chosen for this wire of about 130 um.

The core reset synchronizer is held to the spine's centre during global
placement, because its output reaches every partition's spine side and the
crossbar ready outputs along the whole north edge. The four partitions'
``core_rst_n`` pins have a driver of their own, held there with it:
placement clones the cell that drives them (an inverter or a buffer) and
gives the clone those four pins alone, past the outer partitions' edge
buffers. The net from the clone is kept from repair, like the other nets at
the spine's edge, while the top's own synchronous resets stay on the old net,
which repair may buffer.

The macro
---------

The macro's flit side is its north edge: each port's ``txN_*``, ``lpN_*``
and ``port_en`` pins take a quarter of the edge, port 0 westmost, so the spine
stations stand just north of their own pins in port order. ``clk`` is at the
centre, between ports 1 and 2. The south edge carries the lane words of each
port under that port's quarter, with ``lane_clk`` and ``lane_rst_n`` at the
centre. Signal pins use every second M5 track and every third M7 track, and
no M7 pin stands within 0.8 um of the 15 strap columns, 3 um from the west
edge and every 6 um.

Scan chains
-----------

The placement script swaps every plain flop of the top for its scan flop
(``DFFHQNx1`` to ``SDFHx1`` and alike) before global placement, and stitches
two chains by location after it. Each chain takes the flops of one clock,
found by tracing their clock pins back through the clock gates to a port.

======= ========== ======================================================
chain   clock      path
======= ========== ======================================================
0 to 7  core_clk   ``scan_in[k]`` through the four partitions to
                   ``scan_out[k]``, joined in the RTL
8       core_clk   the top's own flops, ``scan_in[8]`` to ``scan_out[8]``
9       fab_clk    the top's own flops, ``scan_in[9]`` to ``scan_out[9]``
======= ========== ======================================================

Each chain runs from its input port to the nearest flop and on to the
nearest flop not yet taken. The first stages of the synchronizers and the
reset synchronizers (which have no scan flop) stay off the chains. The
chains invert at every flop, because ``SDFHx1`` has only ``QN``. The
``scan_en`` tree has leaves of 24 loads on BUFx4 and branches of 8 leaves on
BUFx8, and the test enables of the clock gates are among its loads. Each
partition's ``scan_en`` pin, at the centre of its south edge, has a BUFx12f
of its own in the nearest row: the spine's lowest row for an inner partition,
the north strip straight above the pin for an outer one. The wire to the pin
is at least 85 um long, and takes a rule of five widths on M7.

Clock tree
----------

``core_clk`` enters at the spine's centre on the north edge. The tree runs
along the north strip to each partition's clock pin (north edge, centre) and
down the spine to the stations and the macro. The tree builder reads the
insertion of each partition's clock pin and of the macro's from their
Liberty, so it drives a partition's pin that much ahead of the top's
registers (about 280 ps at SS), and the macro's ``clk`` pin 160 ps ahead of
the mean register arrival. The clock tree script stops when the macro's lead
at SS is more than 30 ps off 160 ps, and reports for each partition how far
its registers (pin arrival plus insertion) lie from the mean of the top's.
``fab_clk`` clocks only ``ahb_slave`` and the fabric side of ``reg_bridge``.
``lane_clk`` enters on the south edge and meets only the macro, so it gets
no tree.

Power grid
----------

The supply is VDD with VSS, and every strap is a pair.

====== =========== ========== ========== ===================================
layer  direction   width (um) pitch (um) where
====== =========== ========== ========== ===================================
M1, M2 east-west   0.018      rows       rails in the spine and the strip
M5     north-south 0.12       10.8       spine and strip; the partitions cut
                                         it, and blockages keep it out of the
                                         channels and margins
M6     east-west   0.288      10.8       ten pairs over the partitions and
                                         one in the strip; the whole tile
                                         but the macro
M7     north-south 0.544      10.8       the whole tile but the macro
M7     north-south 0.544      12 (6      over the macro, in its 15 strap
                              between    columns, down to its M6 pins
                              nets)
M8     east-west   2.0        7.2        the whole tile but the macro and
                                         its halo
M8     east-west   2.0        6.08 (3.04 over the macro, above its rows of
                              between    supply pins
                              nets)
M9     north-south 2.0        7.2        the whole tile; the tile's supply
                                         pins
====== =========== ========== ========== ===================================

The channels and margins take no cells, and their M5 tracks serve the wires
that climb to M6 there, so ``pdn.tcl`` blocks M5 over them, up to the
partitions' north edge, while ``pdngen`` runs, and removes the blockages
afterwards. The vias between M6 and M7 use a cut pitch of 0.078 um and those
between M8 and M9 one of 0.114 um, to keep the V6 and V8 spacing rules.

The M6 straps land on each partition's M5 straps every 10.8 um. In the
partition's own coordinates the VSS landings are at y = 3.0 + 10.8 j um and
the VDD landings at 5.3 + 10.8 j um (j = 0 to 9), so that no stretch of a
strap longer than 5.6 um at either edge is left without a landing of its net.
The eleventh pair is centred on the north strip. The first pair starts at
3.0 um and not 0.2 um higher, where the third VDD strap would overlap the
spine's M5 straps by a few nanometres just above the macro's halo and leave a
via that cannot be made. Because the partition's drop analysis is fed only
at the landings, the grid step writes them to
``build/arb_tile/reports/partition_landings.csv`` in each partition's own
coordinates, one row for each via, with its instance, orientation and net.
``make port-sources`` turns them into ``signoff/arb_port.sources.toml``,
which the partition's sign-off configuration includes, and fails unless the
four copies have the same landings. ``make port-sources-check`` fails when
the committed points differ from the grid as built.

The partition's abstract carries its supply pins exactly at these points.
``make port-abstract`` writes the abstract with the whole M5 straps as pins
(``arb_port_straps.lef``) and cuts each net's pin down to one shape per
feed point, 0.288 um long (the width of the M6 strap that lands there) and as
wide as the M5 strap under it. The cut fails when a feed point lies on no
strap of its net. The top's grid step can make a landing only where an M6
strap crosses one of these shapes, so ``make port-sources-check`` also shows
that the pins and the feed list agree: a shape that the grid misses, or a
landing without a shape, leaves the landings different from the list. The
top's analysis then ends at the landing vias and the partition's begins
there, and no segment of a partition's M5 strap is counted by both levels or
by neither. If the M6 rows move, the landings must be found again with the
straps' abstract in place of the cut one before the list is written anew.

The macro's supply pins are short M6 segments, 1.2 um long and 0.544 um
wide, each centred under one of its 15 strap columns (x = 3 + 6 k um from
its west edge, VSS for even k). The M7 straps over the macro stand in these
columns and land on the segments. The segments lie in twelve rows, two under
each of the four M8 straps of the macro's south half and one under each of
the four in its north half, so that two thirds of them lie along the lane
edge. The M8 straps of the macro grid, 2.0 um wide with 1.04 um between
them, carry the current sideways to the M9 straps above the macro, which lie
7.2 um apart on each net.

The drop analyses do not read a macro's pins alike. The flow's
``analyze_power_grid`` spreads the macro's current evenly over the nodes of
its pin shapes and reports the worst node. Sign-off's joins all shapes of a
pin through a small resistance, feeds each shape at its centre and reports
the joint node, so the current takes the easiest shapes. Either way, a pin
shape that reaches a strap only along a stripe puts that stripe in series
with the macro. The earlier pins were stripes across the macro's whole width,
fed at their centres 6 um from the nearest strap, and read 34.0% (VDD) and
21.0% (VSS) in the flow at the floorplan with the macro as the only load.
The segments read 0.77% and 0.87% there, against the top's share of 1.5% at
that time.

Feed points
~~~~~~~~~~~

The chip feeds the tile's M9 from a regular bump array, which your package
and the chip's grid must provide (the integration notes, section Power).
The bumps stand 32.4 um apart along a row and in four rows 28.62 um apart,
VDD and VSS in turn along each row and from one row to the next. The array
is centred on the die: 19 columns from x = 18.252 um and rows at y = 14.31,
42.93, 71.55 and 100.17 um. The nearest bump of the other rail is 28.62 um
away and the nearest of the same rail 43.2 um, about the pitch of a
micro-bump array. Each rail thus has one bump per 1,855 um2, over the
partitions and the spine alike.

Over the macro and its 5 um halo the array gives way to a bump field of the
macro's own, as a PHY macro usually brings its own supply points: one pad of
each rail on every M9 strap that crosses the macro, at its mid-height (13 of
each rail). No figure of the PHY team gives these pads. They are the tile's
assumption, which the PHY team must meet or replace with its own field (the
integration notes, section PHY team obligations), and the tile's analysis
counts no other feed near the macro.

A pad is 12.8 um square. It feeds every M9 strap of its net whose centre
lies under it, at the centres of the eight 1.6 um lengths of strap under the
pad, because M9 is too thin for one point to stand for a pad. With the straps of a net 7.2 um apart, every
pad meets one or two of them, and the grid step stops when a pad meets none.
The step writes 680 VDD and 696 VSS points to
``build/arb_tile/reports/power_sources.toml``, and ``make tile-sources``
copies them to ``signoff/arb_tile.sources.toml``, which the sign-off
configuration includes. ``make tile-sources-check`` fails when the committed
points differ from the grid as built.

Sizing
~~~~~~

The tile draws about 252 mW at the TT supply of 0.7 V (360 mA on each
rail): 47.9 mW in each partition by its own sign-off power check, 60 mW in
the macro by the limits, and a few milliwatts in the top's own cells. The
top's share of the drop is 1.7%, or 11.9 mV, at the partitions' landings,
at the top's cells and at the macro's pins.

A partition's 68.4 mA enters through 420 landings of each rail, 0.16 mA
each. The current gathers in the M6 straps between M7 crossings 10.8 um
apart, in the M7 straps between M8 crossings 7.2 um apart, and in M8 and M9
towards the pads. An M9 strap of 2.0 um (0.20 ohm per um at 0.401 ohm a
square) carrying a pad's share of a partition, about 7 mA, over the 14 um
to the next pad drops about 10 mV with the current drawn all at its end, and
about half that with the current spread along it. The earlier straps, 1.6 um
every 21.6 um with one bump per strap, gave each strap three times the
current over longer runs, which is the 44.5 mV that sign-off read. M8 and M9
carry no signals, so they take the greatest width that the rules allow,
2.0 um, and a pitch of 7.2 um, 28% of each layer to each rail.

The flow's grid analysis (``make tile-drop``) writes the grid's netlist,
solves it, and gives the largest current in any strap segment and via stack
of each layer. On the global-route trial of the final grid these were:

========== ============== ============== ===================================
element    VDD (mA)       VSS (mA)       note
========== ============== ============== ===================================
V5 landing 0.22           0.24           one landing via, 2 cuts
M6         0.68           0.60           between M7 crossings
V6         0.65           0.56           one M6 to M7 via array
M7         0.96           1.15
V7         0.58           0.52           one M7 to M8 via array
M8         3.31           3.55           over the macro, to the M9 straps
V8         0.60           0.50           one M8 to M9 via array
M9         2.14           2.60           next to a pad
========== ============== ============== ===================================

The kit gives no current-density limits for these layers, so the figures
are for the record. The M6 and M7 straps over the partitions are unchanged
from the first pass. On M6 a pair of 0.288 um straps takes about 12 of the
169 tracks in every 10.8 um (7%), and on M7 a pair of 0.544 um straps about
20 (12%), before and after. The outer ports' flit buses keep the rest, and
global routing ends with no overflow, as before.

The grids tried are in the run record of the tile's drop closure, with the
figures of each:

=============================================== ============== ==============
grid (flow's analysis, worst landing)           VDD            VSS
=============================================== ============== ==============
first pass, straps' pins, old feed (sign-off)   6.36%          5.80%
first pass with the cut pins, old feed          3.68%          2.04%
M8 and M9 2.0 um every 7.2 um, bump array       0.72%          0.74%
=============================================== ============== ==============

Spare cells
-----------

The top carries 8 groups of spare cells, each the partition's group of
eleven cells (see the partition's floorplan, section Spare cells), so that a
later fix of the top's function can be made in metal alone. They are not
logic added for size and are not counted among the synthesized cells. The
8 groups cover 10.7 um2.

The groups stand on a lattice of two columns over the spine, 54.65 um apart
at a quarter and three quarters of the spine's rows (282.53 um and
337.18 um). Three rows lie in the spine's rows, at a sixth, a half and five
sixths of their height (42.5, 68.7 and 94.9 um up), and the fourth on the
north strip's centre line above them. The two groups nearest the centre of
the AHB-Lite slave's cells take ``fab_clk``, so that a fix in the slave
finds a register of its own clock and no flop has to move from one tree to
the other. The other six take ``core_clk``. No group lies in the macro's
halo, a channel between partitions or the pin margin, and the flow stops on
a point that is not in a row.

The groups stay near the spine because every spare flop is a sink of its
clock tree. A first arrangement put four of the groups along the whole north
strip, one over each partition, and the flops out there took the
``core_clk`` tree 980 um further (3,449 um of tree wire against 4,428 um,
layout runs at 2, runs/release_2_0.rst).

Cells in the spine lie within 30.3 um of a group, half the diagonal of a
lattice cell of 54.65 x 26.2 um. The farthest standard cells are the port
buffers at the west and east ends of the north strip, up to 280.5 um from the
nearest strip group. With the legalization's displacement the bound is
290 um, the straight distance between cell centres from any standard cell to
the nearest spare of each function. A fix at a far port buffer therefore
needs a long wire along the strip on M6 or M7.

Release 2.2's ECO takes ten gates of the groups ``spare_07`` and
``spare_05``, the two nearest the slave, in every configuration. Measured
over the unused spares alone, the farthest standard cell then lies
276.5 um from the nearest spare of its function in ``arb_tile``, 277.0 um in
``arb_tile_la2`` and 276.9 um in ``arb_tile_fast``, each for a NAND2, against
274.3 to 275.0 um before the ECO. The bound of 290 um therefore stands, and the
floorplan check of each ECO level applies it to the unused spares.

The order of creation is the partition's: after the chains and the
``scan_en`` tree, before the clock tree, with supplies and ties connected
before the gates are kept, and the flops kept only once both trees hold them.

Floorplan check
---------------

``make own-tile-floorplan`` reads the routed tile (``build/arb_tile/7_eco.def``,
or the DEF that ``TILE_FLOORPLAN_DEF`` names) with the technology, cell,
macro and partition LEFs, and checks it against this page in six parts. Each
part prints its figures and PASS or FAIL. The check fails when a part fails
or cannot read what it needs, such as a missing file or section or a line
that it does not parse.

============== ===============================================================
part           passes when
============== ===============================================================
halo           no instance but the partitions and the macro overlaps the
               macro grown by 5 um on each side and clipped to the die
over-macro     no shape of a regular net on M1 to M6 (wire, patch or via
               pad) overlaps the macro, pin access aside
partitions     ``u_port0`` to ``u_port3`` are R0, R0, MY and MY (``N``,
               ``N``, ``FN`` and ``FN`` in the DEF), with their origins on the
               0.432 um grid from the die's origin
channels       every gap between neighbouring partitions that holds no macro
               is at most 10 um wide, and no partitions overlap
pins           ``xbN_*`` lie on the north edge within partition N,
               ``ahb_*`` on the north edge within the spine and ``lane_*`` on
               the south edge, as many as the partition's ``xb_*`` pins, 86
               and the macro's ``lane_*`` pins
layers         no shape of a regular net on M1 to M5, M8 or M9 overlaps a
               partition, pin access aside
============== ===============================================================

A stub that lands on a pin from outside is pin access and not a fault. Over
the macro, that is a shape of one of the macro's nets within 0.456 um of its
north or south edge, in the pin bands that the routing blockages leave open.
Over a partition, it is a shape that overlaps the partition's pin of the same
net on the same layer and reaches no deeper into the partition than that pin.

Supply nets are not read. A wire is as wide as the technology LEF's default
or the net's rule gives, and ends half its width beyond its end points unless
the DEF gives the extension. On a placed DEF, which has no routed regular
nets, the over-macro and layers parts print N/A and do not fail. Spacing and
shorts to the macro's obstructions are left to sign-off's routing check.

``make own-fail-tile-floorplan`` edits copies of the routed DEF and runs each
part on its own copy, which must fail with the message that names the fault.
The copies hold a filler moved into the halo, an M4 wire across the macro,
``u_port2`` unmirrored and ``u_port3`` 3 nm off the grid, ``u_port0`` moved
to the die's west edge (a channel of 10.584 um), ``xb0_valid`` moved east of
its partition and ``lane_data[0]`` off the south edge, and an M5 wire across
``u_port0``. A copy without its pins must fail as unreadable.

The routed tile of release 1.0's release run (``build/arb_tile/7_eco.def``,
whose commit the release history gives in section Release 1.0) gives:

============== ====== ========================================================
part           result figures
============== ====== ========================================================
halo           PASS   373,223 cells, none in the halo (256.888 to 362.888 um
                      by 0 to 29.27 um), the nearest 5.16 um from the macro
over-macro     PASS   409,719 shapes of 14,599 routed nets, none below M7
                      over the macro, 2,541 pin-access shapes reaching at
                      most 0.282 um in
partitions     PASS   origins at 5, 307, 845 and 1,147 steps east and 5 steps
                      north, ``N``, ``N``, ``FN`` and ``FN``
channels       PASS   both channels 8.424 um, the spine 110.376 um with the
                      halo 2.224 um and 2.152 um from the inner partitions
pins           PASS   332 ``xbN_*`` for each partition, 86 ``ahb_*`` and
                      1,026 ``lane_*``, none misplaced
layers         PASS   283,790 shapes off M6 and M7, none over a partition,
                      2,588 pin-access shapes reaching at most 0.059 um in
============== ====== ========================================================

Settings by configuration
-------------------------

The tile is built in three configurations by the same scripts, each on the
partition of its own configuration. The base and the 1.125 GHz grade run at
``LOOKAHEAD`` 5, the derivative at 2, and the grade's core clock is 888.889
ps against 941.176 ps. The constraints read the period from the
configuration, so the crossings that one core period bounds, in both modes,
follow it. The outline, the partitions' places, the pins, the grid, the feed
points, the spares, the clock structure and the repair margins are the same
in all three, and so is the macro's 60 mW.

A configuration whose tile settings differ from the base's names a file of
them in ``TILE_STAGE_SETTINGS`` (the Makefile's settings of the
configuration), which the flow reads after its own settings. The base and
the derivative name none.

The grade's tile reads flow/arb_tile/fast.tcl. Its ECO stage first gives
SLVT cells to every path into the counters of ``tile_regs`` that is within
45 ps of failing setup at SS, on the routed tile and before the ECO's
repairs. These paths take a partition's status outputs, which arrive 547 to
653 ps after its clock pin, through the carry chain of a 32-bit counter.
The swap runs on the routed tile because the repair at global route sizes
such cells back to LVT when they are swapped earlier. At the grade it
swapped 145 cells and took the tile from +17.4 to +23.4 ps of setup, with
hold unchanged (the run record of the grade's closure). The grade's tile has
10,991 cells of its own after the ECO stage (10,696 in the base), 4.4% of
them SLVT.
