Release run of 2.1
==================

Release 2.1 is commit 2184c49. The release run was made from a clean clone
of that commit in /var/cache, with an empty build folder and the locked
limits beside the clone, so that the lock check ran at every level. It ran
the three configurations one after the other, each level's sign-off with the
release bars (``SIGNOFF_RELEASE=1``, which gives ``signoff run --release``),
on the pinned thread counts: 6 for the partition's layout, 4 for the tile's
and 8 for each sign-off. The commands, in this order::

    make python-packages
    make signoff SIGNOFF_RELEASE=1        # with, beside it, make views-la2 and make views-fast
    make signoff-la2 SIGNOFF_RELEASE=1
    make signoff-fast SIGNOFF_RELEASE=1
    make handoff
    make la2-handoff
    make fast-handoff

While the run at 5 went on, the same clone built the layouts of the
derivative and of the grade (``make views-la2``, ``make views-fast``), which
are builds and no sign-off, and each later sign-off found them current.

All six levels ended SIGNOFF PASS with the release bars, every own check
passed, and each record check found the figures within 2% of
runs/signoff.csv. No item is in signoff/pending.

Layouts
-------

Every routed database of the run was compared with the recorded ones. The
base's and the derivative's DEFs are byte-identical to release 2.0's
release run at both levels, so the tile's new settings file and ECO hook
leave them as they were. The grade's are byte-identical to the whole run
with ``--record`` in the main build (runs/fast_grade_closure.rst), whose
partition equals the grade's first pass.

=============================== ================== ==================
DEF                             SHA-256 (first 16) same as
=============================== ================== ==================
arb_port, 6_route               033e2fd571394dea   release 2.0
arb_tile, 7_eco                 2607ca3abeef81f2   release 2.0
arb_port_la2, 6_route           147ee82bf57f3bba   release 2.0
arb_tile_la2, 7_eco             10a2b198285883c3   release 2.0
arb_port_fast, 6_route          70fc5876825b17df   the grade's record
arb_tile_fast, 7_eco            f5f1c655b9562bd2   the grade's record
=============================== ================== ==================

At LOOKAHEAD 5
--------------

``make signoff SIGNOFF_RELEASE=1`` took 57 minutes from synthesis to the
last own check, with the other two configurations' layouts built beside it::

    SIGNOFF PASS arb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=23127 ... cell_area_um2=3923.4 ... power_mw=48.222 ... setup_slack_ns=0.034159 hold_slack_ns=0.01636
    SIGNOFF PASS arb_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... synth_cells=5624 ... cell_area_um2=1454.6 ... power_mw=260.08 ... setup_slack_ns=0.016344 hold_slack_ns=0.009931
    signoff: arb_port SIGNOFF PASS, arb_tile SIGNOFF PASS
    signoff: every level SIGNOFF PASS and every own check passed

The own checks::

    scan: PASS: 8 of 8 chains traced, 8 shifted correctly, 3168 flops, 0 faults
    scan: PASS: 10 of 10 chains traced, 10 shifted correctly, 14556 flops, 0 faults
    xcheck: PASS: 23 outputs of arb_tile known at every sample after reset (3976 core_clk and 1499 fab_clk samples)
    xcheck: PASS: 12 outputs of arb_port known at every sample after reset (713 core_clk samples)
    macro pins: PASS: 31 pin groups, worst slack 49.0 ps by the data sheet
    flat: SS setup: worst 16.0 ps, total negative 0.0 ps, 0 failing of 35773 endpoints
    flat: FF hold: worst 3.5 ps, total negative 0.0 ps, 0 failing of 35686 endpoints
    VDD   partition cell  u_port0/clkbuf_leaf_57_core_clk                  3.31mV     5.14mV     8.45mV   1.21%  ok
    VSS   partition cell  u_port3/input1179                                4.33mV     5.30mV     9.63mV   1.38%  ok
    check_tile_floorplan: spares      PASS 8 of 8 groups whole, 6 flops on core_clk, 2 flops on fab_clk, 184 inputs tied, 80 outputs open, 10608 cells, farthest 274.32 um (tie), bound 290 um
    check_floorplan: spares       ok   20 of 20 groups whole, 20 flops on core_clk, 460 inputs tied, 200 outputs open, 29520 cells, farthest 34.40 um (flop), bound 36 um
    arb_tile spares: the spare check rejects both bad inputs, as it must
    release-eq: the partition at LOOKAHEAD 5 equals release 2.0
    release-eq: the partition at LOOKAHEAD 2 equals release 2.0
    release-eq: PASS at LOOKAHEAD 5 2
    release-eq: the proof rejects release 1.1's netlist at LOOKAHEAD 5 2, as it must

The SLVT shares are 7.1% in the partition, 5.4% in the top's own cells and
7.0% in the whole tile. Coverage was 99.7% of lines and 99.2% of branches in
the partition and 99.8% and 99.4% in the tile. The mutants check caught 28
of 30 and 20 of 20 in the partition, and 30 of 30 and 18 of 20 in the tile.
Each own check's failing input was rejected.

At LOOKAHEAD 2
--------------

``make signoff-la2 SIGNOFF_RELEASE=1``, in the same clone, took 32 minutes
from its start on the layouts at 2 to the last own check::

    SIGNOFF PASS arb_port_la2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=22686 ... cell_area_um2=3690.4 ... power_mw=47.687 ... setup_slack_ns=0.044723 hold_slack_ns=0.017616
    SIGNOFF PASS arb_tile_la2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... synth_cells=5610 ... cell_area_um2=1499.1 ... power_mw=258.44 ... setup_slack_ns=0.026051 hold_slack_ns=0.011827
    signoff: arb_port_la2 SIGNOFF PASS, arb_tile_la2 SIGNOFF PASS
    signoff: every level SIGNOFF PASS and every own check passed

The own checks::

    scan: PASS: 8 of 8 chains traced, 8 shifted correctly, 2814 flops, 0 faults
    scan: PASS: 10 of 10 chains traced, 10 shifted correctly, 13140 flops, 0 faults
    xcheck: PASS: 23 outputs of arb_tile known at every sample after reset (3976 core_clk and 1499 fab_clk samples)
    xcheck: PASS: 12 outputs of arb_port known at every sample after reset (713 core_clk samples)
    macro pins: PASS: 31 pin groups, worst slack 40.9 ps by the data sheet
    flat: SS setup: worst 28.6 ps, total negative 0.0 ps, 0 failing of 32905 endpoints
    flat: FF hold: worst 11.9 ps, total negative 0.0 ps, 0 failing of 32818 endpoints
    VDD   partition cell  u_port0/input1044                                3.31mV     5.09mV     8.40mV   1.20%  ok
    VSS   partition cell  u_port3/rebuffer3413                             4.20mV     5.24mV     9.45mV   1.35%  ok
    check_tile_floorplan: spares      PASS 8 of 8 groups whole, 6 flops on core_clk, 2 flops on fab_clk, 184 inputs tied, 80 outputs open, 11060 cells, farthest 274.98 um (tie), bound 290 um
    check_floorplan: spares       ok   20 of 20 groups whole, 20 flops on core_clk, 460 inputs tied, 200 outputs open, 27914 cells, farthest 34.15 um (flop), bound 36 um
    arb_tile spares: the spare check rejects both bad inputs, as it must

The SLVT shares are 4.9% in the partition, 5.0% in the top's own cells and
4.9% in the whole tile. Coverage was 100% of lines and 99.6% of branches in
the partition and 100% and 99.7% in the tile. The mutants check caught 29
of 30 and 20 of 20 in the partition, and 30 of 30 and 17 of 20 in the tile.

1.125 GHz grade
---------------

``make signoff-fast SIGNOFF_RELEASE=1``, in the same clone, took 32 minutes
from its start on the grade's layouts to the last own check::

    SIGNOFF PASS arb_port_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=23206 ... cell_area_um2=3888.2 ... power_mw=50.339 ... setup_slack_ns=0.028248 hold_slack_ns=0.016552
    SIGNOFF PASS arb_tile_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... synth_cells=5620 ... cell_area_um2=1475.6 ... power_mw=269.01 ... setup_slack_ns=0.02341 hold_slack_ns=0.010631
    signoff: arb_port_fast SIGNOFF PASS, arb_tile_fast SIGNOFF PASS
    signoff: every level SIGNOFF PASS and every own check passed

The own checks::

    scan: PASS: 8 of 8 chains traced, 8 shifted correctly, 3168 flops, 0 faults
    scan: PASS: 10 of 10 chains traced, 10 shifted correctly, 14556 flops, 0 faults
    xcheck: PASS: 23 outputs of arb_tile known at every sample after reset (3976 core_clk and 1499 fab_clk samples)
    xcheck: PASS: 12 outputs of arb_port known at every sample after reset (713 core_clk samples)
    vt: PASS: every level within 28% SLVT
    macro pins: PASS: 31 pin groups, worst slack 38.9 ps by the data sheet
    flat: SS setup: worst 17.3 ps, total negative 0.0 ps, 0 failing of 35773 endpoints
    flat: FF hold: worst 10.7 ps, total negative 0.0 ps, 0 failing of 35686 endpoints
    VDD   partition cell  u_port0/input1070                                2.83mV     5.37mV     8.20mV   1.17%  ok
    VSS   partition cell  u_port3/clkbuf_leaf_102_core_clk                 3.93mV     5.54mV     9.46mV   1.35%  ok
    irsum: PASS
    check_tile_floorplan: spares      PASS 8 of 8 groups whole, 6 flops on core_clk, 2 flops on fab_clk, 184 inputs tied, 80 outputs open, 10903 cells, farthest 274.71 um (tie), bound 290 um
    check_tile_floorplan: PASS
    check_floorplan: spares       ok   20 of 20 groups whole, 20 flops on core_clk, 460 inputs tied, 200 outputs open, 28905 cells, farthest 34.10 um (flop), bound 36 um
    check_floorplan: PASS
    arb_tile spares: the spare check rejects both bad inputs, as it must

The SLVT shares are 10.4% in the partition, 4.4% in the top's own cells and
9.9% in the whole tile. Coverage was 99.7% of lines and 99.2% of branches in
the partition and 99.8% and 99.4% in the tile, and the mutants check caught
28 of 30 and 20 of 20 in the partition and 30 of 30 and 18 of 20 in the
tile, as in the base. The grade's configuration runs no proof against
release 2.0 of its own. Its RTL is the base's, which the base's
``release-eq`` proves equal to release 2.0's at 5 and 2, and sign-off's rtl
check passed on the grade's own netlist.

Main figures
------------

Slacks are sign-off's, at SS for setup and at FF for hold (ps).

=================================== ============ ============ ============
figure                              base, 5      derivative   grade
=================================== ============ ============ ============
``core_clk`` period                 941.176 ps   941.176 ps   888.889 ps
partition setup / hold              +34.2/+16.4  +44.7/+17.6  +28.2/+16.6
tile setup / hold                   +16.3/+9.9   +26.1/+11.8  +23.4/+10.6
flat setup / hold                   +16.0/+3.5   +28.6/+11.9  +17.3/+10.7
macro pins, worst                   +49.0        +40.9        +38.9
partition cells, synthesized        23,127       22,686       23,206
tile's own cells, synthesized       5,624        5,610        5,620
SLVT, whole tile                    7.0%         4.9%         9.9%
power_mw, partition / tile          48.2/260.1   47.7/258.4   50.3/269.0
summed drop, VDD / VSS              1.21/1.38%   1.20/1.35%   1.17/1.35%
sign-off checks, partition / tile   29/30        29/30        29/30
=================================== ============ ============ ============

Hand-off
--------

``make handoff``, ``make la2-handoff`` and ``make fast-handoff`` ran in the
same clone after the three sign-offs, in 14 minutes, and each ended::

    notes: wrote build/handoff/NOTES.rst, 26 files, 46 read-back lines
    handoff: every view in build/handoff read back

(``build/la2/handoff`` and ``build/fast/handoff`` for the others). The
grade's delivered constraints have ``set core_period 888.889`` written in,
and the base's 941.176. The clone's build folder is not kept in the
repository; the commands rebuild it.

Against release 2.0's release run
---------------------------------

- The grade's two levels and its hand-off are new, so the run signed off six
  levels, not four, and built three hand-offs.
- The base's and the derivative's figures and DEFs are release 2.0's. The
  scripts that changed for the grade (the tile's settings file, read at
  every tile stage, and the hook in its ECO stage) do nothing without a
  settings file, and the base and the derivative name none.
- The proof of ``release-eq`` is against release 2.0's RTL at 5 and at 2, in
  place of release 1.2's at 5, and release 1.1's RTL is refused at both.
- The release run of 2.0 ran the flow on 4 threads a stage. This one ran the
  pinned counts of the Makefile (6 for the partition, 4 for the tile), which
  give the same DEFs.
- Each level's record check passed, so the main figures lie within 2% of
  runs/signoff.csv: release 2.0's rows for the base and the derivative, and
  for the grade the rows of its whole run in the main build. The printed
  figures above equal those rows.
- CI passed 20 of 20 steps on a fresh clone of 2184c49 with ``HOME`` unset,
  in 22 minutes, run beside the release run.
