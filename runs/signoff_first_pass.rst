First whole sign-off of both levels
===================================

The partition was signed off whole on its routed database of run
port_route_3, and the tile on the routed database of run tile_route_1, each
with ``signoff run ... -j 8 --record``. These runs wrote runs/signoff.csv.

Partition arb_port
------------------

26 checks pass, among them slack, clocks, electrical, equiv, rtl, gatesim,
crossings, routing, drc, lvs, coverage and mutants. The first run of the
same database also failed structure, on the 40 unread descriptor bits of
the crossbar's routing tag; they are now listed under ``[[allow]]`` with the
reason. The verdict is::

    OPEN  ir  fail drop/VSS: 1.0147 % (at most 1), 7.1 mV at input1093 (36.963, 105.03)
    figures: synth_cells=22980 core_area_um2=12851 power_mw=48.28 setup_slack_ns=0.049466 hold_slack_ns=0.014025
    SIGNOFF OPEN arb_port (not signed off): 26 passed; open: ir

The worst cell sits on the north edge, about 9 um north of the top's last
M6 landing row on the partition's M5 straps. VDD passes at 0.87%. The fix
is a landing row of the top's grid near the partitions' north edge, which
the partition's sources then follow.

Tile arb_tile
-------------

The first whole run passed 25 checks and failed crossings, routing, ir,
levels and record::

    FAIL  crossings  4 crossings with no [[crossing]] entry: u_lphy.link_up[3] (lane_clk) to u_lphy_if.u_link_sync.first[3] (core_clk)
    FAIL  ir         fail drop/VDD: 26.886 % (at most 1.5), 188 mV at u_lphy (309.888, 6.75)
                     fail drop/VSS: 20.296 % (at most 1.5), 142 mV at u_lphy (309.888, 8.03)
    figures: synth_cells=5577 die_area_um2=70944 power_mw=260.78 setup_slack_ns=0.010185 hold_slack_ns=0.012261

The crossing entry named the macro's pin by its port name; it now names
``u_lphy.link_up``, and the crossings check passes alone. The routing
failure was a pending row that covered nothing, now removed. The drop at the
macro's pins comes from its views: the current of the 60 mW macro enters at
the centre of each of its M6 supply stripes, 6 um from the nearest M7 strap
(run record Static drop of the tile's grid). The levels check waits for the
partition's own PASS.

============== ======= ======= ======== ============
level          setup   hold    IR VDD   IR VSS
============== ======= ======= ======== ============
arb_port       +49.5   +14.0   0.87%    1.0147%
arb_tile       +10.2   +12.3   26.9%    20.3%
============== ======= ======= ======== ============

Slacks are in ps, the worst of every mode and corner. Not run: flat timing
across the levels, and the summed drop of both levels.

After those two fixes the tile's whole run with ``--record`` reads::

    SIGNOFF OPEN arb_tile (not signed off): 27 passed; open: ir, levels
