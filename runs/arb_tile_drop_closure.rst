Tile drop closure
=================

The first full pass ended with the tile's static drop open: 6.36% (VDD) and
5.80% (VSS) at the partitions' supply pins against the top's share, 2.1% and
2.3% at the worst top cells, in the whole sign-off run of commit 6f95f79.
Two causes were found. The partition's abstract had its whole M5 straps as
supply pins, so the tile's analysis took each partition's current at the
strap centres, 4 to 6 um from the nearest landing, and counted strap
segments that the partition's own analysis counts as well. The grid above
the landings was short too: 1.6 um M8 and M9 straps every 21.6 um, fed by one
bump per M9 strap, so each strap carried a third of a partition's current
over tens of microns of thin M9.

Level boundary
--------------

The partition's abstract now has one short M5 shape for each feed point of
its own analysis (``make port-abstract``, scripts/abstract_supply_pins.py),
generated from the same list as the partition's sign-off sources. The tile's
grid step made exactly the 420 landings of each rail in every copy, and
``make port-sources-check`` matched them with the list:

::

    gen_port_sources: 4 instances agree: 420 landings on 42 VDD straps, 420 landings on 42 VSS straps
    gen_port_sources: signoff/arb_port.sources.toml matches the landings

Grids tried
-----------

Each grid was judged at the power-grid stage with the flow's own analysis
(flow/arb_tile/drop.tcl): the router writes the grid's netlist with each
partition's 47.9 mW spread evenly over its landings and the macro's 60 mW
over its pins, and scripts/grid_drop.py solves it at the TT supply of 0.7 V.
Sheet resistances are the platform's, with M7's 0.401 ohm a square for M8
and M9.

================================================== ======== ======== ========
grid (worst landing, flow's analysis)              VDD      VSS      macro
================================================== ======== ======== ========
g0: first-pass grid and feed, cut pins             3.68%    2.04%    0.79%
g1: M8 and M9 2.0 um every 7.2 um, bump array      0.72%    0.74%    0.58%
g1 routed (trial r1, with the top's cells)         0.72%    0.74%    0.58%
================================================== ======== ======== ========

In g0 the worst landings were at the outer edges of ``u_port0`` and
``u_port3``, far from the nearest bump. A first try at 3.2 um straps stopped
in the grid step, because M8 and M9 allow at most 2.0 um (PDN-0107), so g1
uses 2.0 um straps every 7.2 um, 28% of each layer to each rail. g1 also
replaces the bump on every strap by a regular bump array (32.4 um by
28.62 um, VDD and VSS in turn) with the macro's own pads, as the floorplan
document derives. The largest currents in g1 are 0.22 mA in a landing via,
0.68 mA in an M6 segment, 1.15 mA in M7 and 3.55 mA in M8 over the macro.
The M6 and M7 straps over the partitions are those of the first pass, so the
flit buses keep the same tracks and global routing again ended with no
overflow.

First whole run on g1
---------------------

The whole tile run of commit 6566ac5 (``make signoff``) read 1.69% and 1.08%
as the worst drop. The partitions' joined supply nodes read 2.34 mV and
2.29 mV and the macro's 1.15 mV, but the worst node was a cell of the
spine's lowest row:

::

    VDD PHY_EDGE_ROW_118_Left_9 M1 255.2580 32.1300 11.82 mV
    FAIL  ir           2 of 3 items passed, 342 s
            fail pending/*: nothing fails under the pending row arb_tile:ir: remove the row
    FAIL  drc          3 of 4 items passed, 729 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (287.50, 30.64) in arb_tile

The spine's M5 straps start above the macro's halo, where the M6 pair below
them is cut, so the lowest rows reached M6 only through 8 um of 0.12 um M5.
One M6 pair was added midway between the rows that frame them (VSS at
32.16 um, VDD at 34.46 um); over the partitions it meets no supply pin and
makes no landing. The DRC marker was an M1 wire of the router over a cell's
V0, the fault that the partition had met, and the tile is now routed from M2
up. The pads were also made 12.8 um, fed at the centres of their eight
1.6 um lengths, so that no point lies outside its pad.

The summed-drop check of the same run passed with the top's share taken at
the worst landing (``make own-ir-sum``):

::

    VDD   partition cell  u_port0/input1182     3.20mV     5.03mV     8.23mV   1.18%  ok
    VDD   macro pins      u_lphy                0.00mV     2.03mV     2.03mV   0.29%  ok
    VSS   partition cell  u_port3/input1257     4.16mV     5.19mV     9.35mV   1.34%  ok
    VSS   macro pins      u_lphy                0.00mV     4.09mV     4.09mV   0.58%  ok

and it rejected the grid with the M6 to M7 vias of one VDD landing row of
``u_port3`` taken out (87.05%).

Timing after the change
-----------------------

The route from M2 up and the new M6 pair left the routed tile's setup slack
at SS at 5.6 ps in the flow (27.7 ps before). The tile's ECO stage now
restores a margin of 15 ps: it resized 7 cells and reached 19.3 ps, with hold
unchanged at 11.9 ps at FF. The final figures of both levels are in the
README's table at release 1.0 (commit 7b20628) and in signoff.csv.

Not checked
-----------

The kit gives no current-density limits for M5 to M9, so the currents are
recorded and not judged. The flow's analysis takes the top's cells at its
own default activity, not at the workload's.
