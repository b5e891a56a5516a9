Release run of 2.0
==================

Release 2.0 is commit ff415f4. The release run was made from a clean clone
of that commit with an empty build folder, on a machine where ``make
python-packages`` had run, with the locked limits beside the clone, so that
the lock check ran. Each level's sign-off ran with the release bars
(``SIGNOFF_RELEASE=1``, which gives ``signoff run --release``). The flow ran
on 4 threads a stage and each sign-off on 8. While the run at 5 went on, the
same clone built the layouts at 2 with ``make views-la2``, and ``make
signoff-la2`` then found them current and went on to the sign-off.

An earlier run from commit 73a0981 ended SIGNOFF PASS at both levels at 5,
with the same figures as below. It was stopped in its own checks, because
the case rotation_port3 (commit 86322cc) changed the bench.

At LOOKAHEAD 5
--------------

``make signoff SIGNOFF_RELEASE=1``, in 51 minutes from synthesis to the last
own check:

::

    SIGNOFF PASS arb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=23127 ... cell_area_um2=3923.4 ... power_mw=48.222 ... setup_slack_ns=0.034159 hold_slack_ns=0.01636
    SIGNOFF PASS arb_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... synth_cells=5624 ... cell_area_um2=1454.6 ... power_mw=260.08 ... setup_slack_ns=0.016344 hold_slack_ns=0.009931
    signoff: arb_port SIGNOFF PASS, arb_tile SIGNOFF PASS
    signoff: every level SIGNOFF PASS and every own check passed

The record check passed at both levels, so the figures equal those of the
whole runs in the main build that wrote runs/signoff.csv. The own checks:

::

    scan: PASS: 8 of 8 chains traced, 8 shifted correctly, 3168 flops, 0 faults
    scan: PASS: 10 of 10 chains traced, 10 shifted correctly, 14556 flops, 0 faults
    xcheck: PASS: 23 outputs of arb_tile known at every sample after reset (3976 core_clk and 1499 fab_clk samples)
    xcheck: PASS: 12 outputs of arb_port known at every sample after reset (713 core_clk samples)
    macro pins: PASS: 31 pin groups, worst slack 49.0 ps by the data sheet
    flat: SS setup: worst 16.0 ps, total negative 0.0 ps, 0 failing of 35773 endpoints
    flat: FF hold: worst 3.5 ps, total negative 0.0 ps, 0 failing of 35686 endpoints
    VDD   partition cell  u_port0/clkbuf_leaf_57_core_clk      3.31mV     5.14mV     8.45mV   1.21%  ok
    VSS   partition cell  u_port3/input1179                    4.33mV     5.30mV     9.63mV   1.38%  ok
    check_tile_floorplan: spares      PASS 8 of 8 groups whole, 6 flops on core_clk, 2 flops on fab_clk, 184 inputs tied, 80 outputs open, 10608 cells, farthest 274.32 um (tie), bound 290 um
    check_tile_floorplan: PASS
    check_floorplan: spares       ok   20 of 20 groups whole, 20 flops on core_clk, 460 inputs tied, 200 outputs open, 29520 cells, farthest 34.40 um (flop), bound 36 um
    arb_tile spares: the spare check rejects both bad inputs, as it must
    release-eq: PASS, the partition at LOOKAHEAD 5 equals release 1.2
    release-eq: the proof rejects release 1.1's netlist, as it must

The SLVT shares are 7.1% in the partition, 5.4% in the top's own cells and
7.0% in the whole tile. Each own check's failing input was rejected.

At LOOKAHEAD 2
--------------

``make signoff-la2 SIGNOFF_RELEASE=1`` in the same clone, in 42 minutes from
its start on the layouts at 2 to the last own check:

::

    SIGNOFF PASS arb_port_la2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=22686 ... cell_area_um2=3690.4 ... power_mw=47.687 ... setup_slack_ns=0.044723 hold_slack_ns=0.017616
    SIGNOFF PASS arb_tile_la2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... synth_cells=5610 ... cell_area_um2=1499.1 ... power_mw=258.44 ... setup_slack_ns=0.026051 hold_slack_ns=0.011827
    signoff: arb_port_la2 SIGNOFF PASS, arb_tile_la2 SIGNOFF PASS
    signoff: every level SIGNOFF PASS and every own check passed

The own checks:

::

    scan: PASS: 8 of 8 chains traced, 8 shifted correctly, 2814 flops, 0 faults
    scan: PASS: 10 of 10 chains traced, 10 shifted correctly, 13140 flops, 0 faults
    xcheck: PASS: 23 outputs of arb_tile known at every sample after reset (3976 core_clk and 1499 fab_clk samples)
    macro pins: PASS: 31 pin groups, worst slack 40.9 ps by the data sheet
    flat: SS setup: worst 28.6 ps, total negative 0.0 ps, 0 failing of 32905 endpoints
    flat: FF hold: worst 11.9 ps, total negative 0.0 ps, 0 failing of 32818 endpoints
    VDD   partition cell  u_port0/input1044                    3.31mV     5.09mV     8.40mV   1.20%  ok
    VSS   partition cell  u_port3/rebuffer3413                 4.20mV     5.24mV     9.45mV   1.35%  ok
    check_tile_floorplan: spares      PASS 8 of 8 groups whole, 6 flops on core_clk, 2 flops on fab_clk, 184 inputs tied, 80 outputs open, 11060 cells, farthest 274.98 um (tie), bound 290 um
    check_floorplan: spares       ok   20 of 20 groups whole, 20 flops on core_clk, 460 inputs tied, 200 outputs open, 27914 cells, farthest 34.15 um (flop), bound 36 um
    arb_tile spares: the spare check rejects both bad inputs, as it must

The SLVT shares are 4.9% in the partition, 5.0% in the top's own cells and
4.9% in the whole tile. The tile's mutants check caught 30 of 30 and 17 of
20; the survivors are those of doc/verification.rst.

Hand-off
--------

``make handoff`` and then ``make la2-handoff`` ran in the same clone after
the sign-off, and each ended::

    notes: wrote build/handoff/NOTES.rst, 26 files, 46 read-back lines
    handoff: every view in build/handoff read back

(``build/la2/handoff`` at 2). The clone's build folder is not kept in the
repository; the commands rebuild it.
