The partitions' core reset in the tile
======================================

The flit-chain rule of release 2.4 (commit b3e5621) changes the partition's
netlist and so its timing views, from which the tile is synthesized. The
first tile built on them (``make views`` at commit 78f1a5e) stopped at
global route::

    groute: ss setup WNS -83.2 ps, TNS -353.7 ps, hold WNS 29.8 ps
    Error: route.tcl, 14 route: setup slack -84.4 ps at SS on the global routes, beyond the 20 ps that routing may close

Release 2.3's tile, rebuilt on the same machine from a worktree of commit
6d2325c, reached global route at -7.6 ps on another path and routed at +6.5
ps before its ECO stage.

The failing paths
-----------------

Every failing endpoint started at the core reset synchronizer
``u_core_reset.rst_sync_n``: the stations' data clock gates, through each
partition's ``tx_valid``, and the partitions' own ``core_rst_n`` pins. The
worst, at global route::

    579.62 ^ u_core_reset.rst_sync_n$_DFF_PN0_/CLK
    661.65 v rebuffer2038/Y (BUFx6f_ASAP7_75t_SL)
    678.86 ^ _06766_/Y (CKINVDCx16_ASAP7_75t_SL)
    864.56 ^ spine_edge1751/Y (BUFx12f_ASAP7_75t_R)
   1286.07 ^ u_port3/tx_valid (arb_port)
   1382.13 ^ u_station3.u_data_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
   -83.24   slack (VIOLATED)

The reset took 305 ps from the synchronizer's clock to the partition's pin,
where the budget document gives the spine 210 ps; release 2.0's tile took
173 ps on the same path. The arc through the partition was 421 ps, and the
partition alone, timed on its routed database with its own constraints,
takes 405.5 ps from ``core_rst_n`` to ``tx_valid`` against 406.8 ps in
release 2.3's. The partition's side therefore did not change, and its
``core_rst_n`` setup (348 to 383 ps in the SS view, 301 to 329 ps in release
2.3's) took part of the other failing endpoint.

Cause
-----

The synthesized tile drives the four partitions' ``core_rst_n`` from the
inverter ``_06766_``. In release 2.3's netlist that inverter drove 19 pins:
the four partitions and 15 of the top's own gates. In the new netlist it
drives 102: the four partitions and 98 gates of the top's synchronous
resets, spread over the spine. The net touches the inner partitions' pins
and the outer partitions' edge buffers, so ``keep_spine_edges`` in
flow/arb_tile/setup.tcl marks it dont_touch, and no stage may buffer it. With
98 more pins the one inverter drove the whole spine, and its far branches
came late.

Fix
---

Placement now clones the driver of the partitions' reset net (an inverter or
a buffer; another cell stops the stage), moves the four pins, past the outer
partitions' edge buffers, to the clone, holds the clone with the
synchronizer at the spine's centre, and frees the old net for repair. The
setup of every later stage keeps the clone's net from repair (commit
43dee7c). The placement log says::

    place: _06766_ (INVx8_ASAP7_75t_SL) cloned as core_reset_ports for the partitions' core_rst_n, 99 pins left on its net

============ ======================== ========================= =====================
stage        release 2.3's tile       new partition, one net    new partition, clone
============ ======================== ========================= =====================
placement    -34.3 ps                 +23.0 ps                  -23.4 ps
clock tree   -60.9 ps                 -69.7 ps                  -51.6 ps
global route -7.6 ps                  -83.2 ps                  +29.3 ps
============ ======================== ========================= =====================

Setup at SS; the flow's stage lines. The figures of the routed and signed-off
tiles are in the release run of 2.4.

Not checked
-----------

- Synthesis was not asked to keep the partitions' pins on a net of their
  own; the clone is made in the layout, where the nets are known.
- The other two configurations take the same placement script; their
  figures are in the release run.
