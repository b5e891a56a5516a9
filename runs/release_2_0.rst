Second base: layouts with the rule in the RTL and spare cells
=============================================================

Both configurations were laid out again from the trunk, with the
credit-return rule in rtl/ (commit 8f536bc) and the spare groups of both
levels, in release 1.1's outlines. The flow ran from synthesis to the tile's
ECO stage at commits 9929753 (partition) and f6a89ff (tile), and the tile
again at a5d4c61, in the main build folder. The release run from a clean
clone followed (runs/signoff_release_2_0.rst).

Partition
---------

The partition closed at both values. Its placement at 5 came out worse
than release 1.1's (-29.7 ps against +27.9 ps, 446 gcell edges over capacity
against 213), on CRC paths behind a string of five INVx1 rebuffers that the
placement's repair left. The clock tree's repair removed them.

===================== ============= ============= =============
stage                 1.1 at 5      2.0 at 5      2.0 at 2
===================== ============= ============= =============
placement setup       +27.9 ps      -29.7 ps      -2.1 ps
placement overflow    213           446           60
clock tree setup      --            +8.3 ps       +17.4 ps
routed setup (flow)   +10.4 ps      +20.1 ps      +31.2 ps
routed hold (flow)    +16.2 ps      +18.3 ps      +17.9 ps
router violations     0             0             0
utilization, placed   53.4%         53.6%         52.4%
utilization, routed   54.8%         55.4%         53.6%
===================== ============= ============= =============

Utilization is the floorplan check's, over cells, taps and SRAMs. The 20
spare groups take 0.21% of the core. The rest of the rise at 5 comes from
the repair of the worse placement.

The first sign-off run on the partition stopped in its crossing check, as
the netlist reader refused a net and a cell of the same name::

    ERROR: Cannot add cell `\spare_00_tie' because a signal with the same name
    was already created

Each group's tie net is now ``spare_NN_low`` (commit 9929753).

Tile
----

The tile's first layouts at both values stopped before detailed routing,
whose gate is a setup slack of -20 ps on the global routes:

===================== ============= ============= ============= =============
stage                 1.1 at 5      2.0 at 5,     2.0 at 2,     2.0 at 5,
                                    strip groups  strip groups  spine groups
===================== ============= ============= ============= =============
clock tree setup      -20.1 ps      -82.9 ps      -228.6 ps     -67.8 ps
global route setup    +4.0 ps       -43.8 ps      -56.0 ps      -12.3 ps
routed setup (flow)   --            --            --            +6.8 ps
after the ECO stage   --            --            --            +15.3 ps
core_clk tree wire    3,255 um      3,802 um      4,428 um      3,411 um
===================== ============= ============= ============= =============

The first arrangement placed four of the eight groups along the whole north
strip, one over each partition. Their flops are sinks of ``core_clk`` up to
230 um from the spine, and the tree grew by about 1,000 um of wire to reach
them. With all eight groups on a lattice over the spine and the strip
above it, the tree at 2 took 3,449 um and the global-route setup at 2 went
from -56.0 to -36.7 ps. At 5 the tile then routed with 0 router violations
and +15.3 ps after the ECO stage (flow figures).

That routed tile failed its spare check. The tile's stages pass a DEF from
one to the next, which does not carry dont_touch, so the clock-tree stage
saw free tie cells and gave every spare input one of its own::

    [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 136

Every tile stage now keeps the spares again after reading its DEF (commit
f6a89ff), and the resizer leaves them (RSZ-9918, "left so"). The tile at 5
then routed at +12.9 ps and ended at +15.9 ps after the ECO stage, and its
spare check passes. The failing-input targets of the spare check had passed
on the faulty DEF too, because they never ran the check on the unedited
DEF; they now do. At 2 the same run gave -32.9 ps at global route on the
same endpoint.

The tile at 2 stayed open through these three layouts. Its one failing
endpoint at global route was a clock gate's enable::

    u_core_reset.rst_sync_n  clock 562.2 ps
    u_port3/tx_valid         1166.9 ps  (431.5 ps through the partition)
    u_station3.u_data_gate.u_cell/ENA  1324.7 ps
    clock at the gate        384.5 ps + 941.2 ps    slack -36.7 ps (-32.9 ps in the last run)

The partition meets its own budget on this arc by +149.7 ps (input delay
210 ps, output delay 150 ps). The tile's tree clocks the station's clock
gate 178 ps ahead of the registers that launch the path, which takes more
than the budget leaves. The arc through the partition is also longer than
in release 1.1 (about 300 ps at the smallest load in its view against
205 ps).

The edge buffer of tx_valid
---------------------------

The path's 127 ps in ``spine_edge2026``, a BUFx4 driving 3 fF, was the wire
ahead of it: the buffer stood at (321.9, 113.4) um, in the north strip,
while its place is the spine's east edge level with ``u_port3``'s pin,
(363.0, 78.2) um. The partition's pin then drove 33.5 fF, and the net went
on from the strip down to the clock gate at (351.3, 41.3) um. The placement
script inserts each edge buffer at its place and then legalizes every
unplaced cell of the top at once, and that step moved a few of the 594 edge
buffers far (read from each level's placed database, x plus y from the
pin's level):

=========================== ============= =============
edge buffers                at 5          at 2
=========================== ============= =============
more than 2 um off          46            41
more than 10 um off         16            8
farthest                    42.7 um       43.1 um
=========================== ============= =============

The pins below the spine's lowest row account for up to 26 um of these; the
rest were moved by the legalizer. The placement script now puts each edge
buffer on the free site nearest its place itself, fixed before the other
cells are legalized (commit a5d4c61). The farthest is then 2.7 um off at 2
and 26.3 um at 5, the latter a pin below the lowest row. The flow's
figures:

===================== ============= ============= ============= =============
stage                 2.0 at 5,     2.0 at 5,     2.0 at 2,     2.0 at 2,
                      before        edge fixed    before        edge fixed
===================== ============= ============= ============= =============
placement setup       --            -34.3 ps      --            -23.3 ps
clock tree setup      --            -60.9 ps      --            -71.7 ps
global route setup    -13.4 ps      -7.6 ps       -32.9 ps      +12.0 ps
routed setup          +12.9 ps      +6.5 ps       --            +28.3 ps
after the ECO stage   +15.9 ps      +15.2 ps      --            +28.3 ps
router violations     0             0             --            0
===================== ============= ============= ============= =============

A dash in the first and third columns marks a figure whose log the later
run overwrote before it was read; at 2 the earlier layout never routed. The
ECO stage at 2 found nothing to repair. The tile at 2 is routed and closed
in the flow.

Sign-off at 5 and at 2
----------------------

Whole runs with ``--record``, without the release bars, in the main build.
The first three came before the edge buffers were fixed, the last two after
(commit a5d4c61). Before each of the last two, the partition ran again on
its rewritten GDS with the same figures (``arb_port_la2`` with ``--record``,
28 checks; ``arb_port`` without it, 29 checks with the record check):

============== ============================ ========== ========== ========
level          verdict                      setup      hold       commit
============== ============================ ========== ========== ========
arb_port       SIGNOFF PASS (28 checks)     +34.2 ps   +16.4 ps   9929753
arb_port_la2   SIGNOFF PASS (28 checks)     +44.7 ps   +17.6 ps   9929753
arb_tile       SIGNOFF PASS (29 checks)     +21.4 ps   +10.5 ps   f6a89ff
arb_tile_la2   SIGNOFF PASS (29 checks)     +26.1 ps   +11.8 ps   a5d4c61
arb_tile       SIGNOFF PASS (29 checks)     +16.3 ps   +9.9 ps    a5d4c61
============== ============================ ========== ========== ========

The tile's first run ended SIGNOFF FAIL on its check of the levels alone::

    fail arb_port: no run of its own has judged this GDS

The partition's stages had run again (the spare procedures changed) and
written its GDS anew after its run. Its run was made again on that GDS, and
the tile's after it. The GDS differs from run to run in its header alone:
the partition's routed DEF at 2 was the same byte for byte after its stages
ran again.

The own checks on the tile at 2 in the main build all passed: flat timing
+28.6 ps setup at SS and +11.9 ps hold at FF with 0 failing endpoints, the
summed drop 1.20% VDD and 1.35% VSS, scan shift of 10 chains with the spare
flops left out, X after reset, SLVT 4.9% in the tile, macro pins 40.9 ps,
the tile's floorplan with its spares and the spare check's failing inputs.
``make la2-handoff`` and ``make handoff`` built and read back every view.

The release run is recorded in runs/signoff_release_2_0.rst.
