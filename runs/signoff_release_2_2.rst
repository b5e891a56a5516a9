Release run of 2.2
==================

Release 2.2 is commit 0dcc8a1. It refuses writes to ID and STATUS by a
metal-only ECO of the routed tile in all three configurations, made with
the tile's spare gates, and leaves the partitions, the trunk's RTL, bench
and scripts as release 2.1 has them. The release run started from a fresh
clone of that commit with an empty build folder, after ``make
python-packages``, and ran with the pinned thread counts (partition layout
6, tile layout 4, ECO stage 4, each whole sign-off 8):

::

  make signoff SIGNOFF_RELEASE=1
  make views-la2
  make views-fast
  make la2-eco-ro-write-handoff
  make fast-eco-ro-write-handoff
  make eco-ro-write-handoff
  make signoff-la2 SIGNOFF_RELEASE=1
  make signoff-fast SIGNOFF_RELEASE=1

The base's sign-off started at once, the derivative's and the grade's layouts
were built beside it, and the three hand-offs were built while it ran. It
began at 13:32 UTC on 25 December 2026. The base's ``make signoff`` ended
at 14:54, the derivative's at 16:14 and the grade's at 17:36, each with
every level SIGNOFF PASS and every own check passed.

Two earlier starts of the same commit did not finish. The first was cut off
in the grade's sign-off when its machine was shut down. The second ran in a
folder without the locked limits beside the project, so the lock check was
not applicable. It was stopped after the base's levels had passed with 28,
29 and 30 checks. The run recorded here was made again from the start, in a
fresh clone, with the lock check applied at every level.

Verdicts
--------

Every level ran with ``--release``, which also holds its figures to
runs/signoff.csv within 2%.

========================== ============= ====== ========== =========
level                      verdict       checks setup SS   hold FF
========================== ============= ====== ========== =========
``arb_port``               SIGNOFF PASS  29     +34.2 ps   +16.4 ps
``arb_tile``               SIGNOFF PASS  30     +16.3 ps   +9.9 ps
``arb_tile_ro_write``      SIGNOFF PASS  31     +16.3 ps   +11.7 ps
``arb_port_la2``           SIGNOFF PASS  29     +44.7 ps   +17.6 ps
``arb_tile_la2``           SIGNOFF PASS  30     +26.1 ps   +11.8 ps
``arb_tile_la2_ro_write``  SIGNOFF PASS  31     +26.1 ps   +11.8 ps
``arb_port_fast``          SIGNOFF PASS  29     +28.2 ps   +16.6 ps
``arb_tile_fast``          SIGNOFF PASS  30     +23.4 ps   +10.6 ps
``arb_tile_fast_ro_write`` SIGNOFF PASS  31     +25.1 ps   +10.6 ps
========================== ============= ====== ========== =========

The ECO levels add the [frozen] check to the trunk tile's 30. The own checks of each ``make signoff`` target passed, those on the ECO's
tile among them (``eco-ro-write-own``: scan shift, X after reset on the
patched RTL, SLVT share, macro pins at SS and FF, flat timing in all four
placements, the summed drop and the floorplan with its used spares), with
the failing inputs of the stage (a spare to be resized) and of the
used-spare check (the tile before the ECO). ``signoff lock`` passes, and
rtl/, tb/ and the flow scripts are release 2.1's.

Layouts
-------

The trunk's six levels were built again from release 2.1's scripts. Their
DEFs are byte-identical to release 2.1's (first 16 digits of the SHA-256).
The partitions have no [frozen] table (the design review, row ME-5), so this
table stands for it.

========================= ========================== ================= =================
configuration             DEF                        release 2.1       release 2.2
========================= ========================== ================= =================
base                      arb_port/6_route.def       033e2fd571394dea  033e2fd571394dea
base                      arb_tile/7_eco.def         2607ca3abeef81f2  2607ca3abeef81f2
derivative                la2/arb_port/6_route.def   147ee82bf57f3bba  147ee82bf57f3bba
derivative                la2/arb_tile/7_eco.def     10a2b198285883c3  10a2b198285883c3
grade                     fast/arb_port/6_route.def  70fc5876825b17df  70fc5876825b17df
grade                     fast/arb_tile/7_eco.def    f5f1c655b9562bd2  f5f1c655b9562bd2
========================= ========================== ================= =================

The ECO's DEFs (``8_ro_write.def``) begin c1c9653dfebd1ecb in the base,
514cdb2922683966 in the derivative and 75763a3726795fd4 in the grade, the
same as those of the whole runs with ``--record`` in the main build.

The ECO in each configuration
-----------------------------

The stage chose the same ten spares in all three tiles, from the two groups
nearest the slave's registers: ``spare_07`` (the NOR2 pair, the NAND2 pair,
the AOI22, the OAI22 and the INV) and ``spare_05`` (its NOR2 pair and one
NAND2). It made 10 nets, added loads to the 11 buffered port nets that the
term reads, moved the load of the buffered ``ahb_hsize[1]`` to the new
inverter, and released and kept again the tie nets ``spare_05_low`` and
``spare_07_low``. The router's session held every other net as special
wiring and left no violation, and the spliced layout passed its own DRC and
wiring check. The changed shapes lie on M1 to M5 and their cuts V1 to V4,
and the [frozen] check kept V5 and M6 to M9 with the base layers, the
placement, the ports, the pins, their order, the outline and the clock tree.

========================== ============ ============ ============
figure                     base         derivative   grade
========================== ============ ============ ============
spares used                10           10           10
nets made / routed         10 / 23      10 / 23      10 / 23
nets_rerouted (bound 23)   23           23           23
cells added, removed,      0            0            0
resized, moved
layers changed             M1-M5, V1-V4 M1-M5, V1-V4 M1-M5, V1-V4
new logic, least setup SS  +673.4 ps    +660.6 ps    +665.8 ps
new logic, least hold FF   +79.8 ps     +75.5 ps     +76.5 ps
========================== ============ ============ ============

Clock arrival at the partitions' and the macro's clock pins, from the
stage's report (midway between early and late, in ps):

==================== ====== =============== =============== ===============
pin                  corner base            derivative      grade
==================== ====== =============== =============== ===============
``u_port0/core_clk`` SS     243.29 / 245.22 243.61 / 243.61 220.11 / 220.12
``u_port1/core_clk`` SS     231.16 / 233.08 241.44 / 241.43 219.20 / 219.21
``u_port2/core_clk`` SS     247.01 / 248.93 242.30 / 242.30 216.78 / 216.79
``u_port3/core_clk`` SS     244.46 / 246.38 242.68 / 242.68 219.66 / 219.68
``u_lphy/clk``       SS     371.09 / 373.01 360.05 / 360.05 334.89 / 334.90
``u_port0/core_clk`` FF     131.89 / 132.75 132.51 / 132.51 120.03 / 120.04
``u_port1/core_clk`` FF     124.17 / 125.02 128.71 / 128.70 119.35 / 119.36
``u_port2/core_clk`` FF     128.49 / 129.35 131.81 / 131.81 117.40 / 117.40
``u_port3/core_clk`` FF     127.57 / 128.43 132.02 / 132.02 120.43 / 120.44
``u_lphy/clk``       FF     200.87 / 201.72 192.40 / 192.40 184.19 / 184.19
==================== ====== =============== =============== ===============

In the base all five pins come 1.9 ps later at SS and 0.9 ps at FF. No
clock wire moved, since the clock nets were held. The new route of the
buffered ``ahb_hsize[1]`` runs beside the ``core_clk`` port's net, ahead of
the whole tree, and couples 0.5 fF to it (2.24 fF before, 2.75 fF after, in
the stage's extraction), so every sink moves alike and no skew changes. The
flat hold at FF, the base's thinnest margin, came out +3.6 ps against
+3.5 ps. In the other two tiles the route passes elsewhere and the
arrivals move by 0.02 ps at most.

Timing of the ECO's tiles beside release 2.1's, from the sign-off runs
and the flat timing of the own checks:

====================== =================== =================== ===================
figure                 base, 2.1 / 2.2     derivative          grade
====================== =================== =================== ===================
tile setup SS          +16.3 / +16.3 ps    +26.1 / +26.1 ps    +23.4 / +25.1 ps
tile hold FF           +9.9 / +11.7 ps     +11.8 / +11.8 ps    +10.6 / +10.6 ps
flat setup SS          +16.0 / +16.0 ps    +28.6 / +28.6 ps    +17.3 / +17.3 ps
flat hold FF           +3.5 / +3.6 ps      +11.9 / +11.9 ps    +10.7 / +10.7 ps
summed drop VDD / VSS  1.21 / 1.38%        1.20 / 1.35%        1.17 / 1.35%
unused spare distance  276.5 um            277.0 um            276.9 um
====================== =================== =================== ===================

The base tile's hold rises because its worst hold path in release 2.1,
``ahb_hwrite`` into ``u_ahb.bridge_write`` (+9.9 ps), runs through the
buffered net that now drives one of the ECO's NAND2 gates as well. The
tile's worst is then a path between the bridge's read-data registers
(``u_bridge.core_rdata[20]`` to ``[21]``, +11.7 ps). The grade's tile setup rises because sign-off now
counts the input budget of ``xb1_valid`` from the clock of
``u_regs.filled[47]`` rather than of ``u_station1.phy_tx_data[144]``, which
arrives 1.7 ps earlier. The path itself is the same, cell for cell.

The ECO's bench
---------------

The bench of the ECO is the trunk's with eco/ro_write/tb.patch, on the
patched copy in build/ro_write/src. Against the trunk's tb/:

===================== ===== ======= ================================================
file                  added removed what changed
===================== ===== ======= ================================================
tb/ahb_master.sv      70    6       IDLE and BUSY cycles and a NONSEQ held off by
                                    another slave's wait state, each followed by two
                                    edges that must show ``hreadyout`` high and
                                    ``hresp`` low
tb/arb_tile_tb.sv     100   5       ``ahb_hready`` from the slave and the master's
                                    wait state; the register test's two writes to
                                    ID and STATUS, which expected OKAY, now expect
                                    ERROR with the wait states of a refused access;
                                    the five cases of the change and eight bins
===================== ===== ======= ================================================

The removed lines are the two OKAY writes, the port connections that the
new ``ahb_hready`` replaces and the master's request pop, which now also
takes the non-transfer cycles. No other check was removed or loosened.

Failing inputs, each run in the release run or in CI:

- ``make eco-ro-write-released-fails`` (CI): release 2.1's ``ahb_slave``
  with the ECO's bench fails the register test on each write::

    BENCH FAIL write to ID ended with OKAY, expected the ERROR of a refused access
    BENCH FAIL write to STATUS ended with OKAY, expected the ERROR of a refused access

- ``make eco-ro-write-tile-fails`` (in each ``make signoff`` target): the
  change file with the inverter asked as INVx2 stops the stage before it
  writes a layout::

    eco: spare_07_inv would be resized from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R
    eco: ERROR: the change would add, remove, resize or move 1 cells, so no database is written

- ``make eco-ro-write-own-fails`` (in each ``make signoff`` target): the
  tile before the ECO, with the change list's spares named as used, fails
  the spare check (``pin Y drives nothing, though the change list uses it``).
- ``make eco-ro-write-src-fails`` (CI): a patch with a damaged context line
  stops the copy.

Hand-offs
---------

``make eco-ro-write-handoff``, ``make la2-eco-ro-write-handoff`` and ``make
fast-eco-ro-write-handoff`` built the hand-offs of the three ECO tiles into
build/arb_tile_ro_write/handoff, build/la2/arb_tile_ro_write/handoff and
build/fast/arb_tile_ro_write/handoff. Each holds 26 files with the
configuration's partition, and each read-back session loaded its view (46
read-back lines in each). The notes of each give the change list whole.

What was not run
----------------

The ECO's bench runs in sign-off at the configuration's own
``LOOKAHEAD`` and period, and ``make eco-ro-write-bench`` in CI at
``LOOKAHEAD`` 5 only. No SEQ transfer or BUSY inside a real burst is
presented, and another slave's own ERROR response is not modelled (the
verification plan, section Read-only write ECO). The stage's clock report
compares the router's own extraction before and after, not sign-off's.
