Release run of 1.1
==================

Release 1.1 is commit 87e2559. The release run was made from clean clones
with empty build folders, on a machine where ``make python-packages`` had
run, with the locked limits beside the clone, so that the lock check ran.
Each level's sign-off ran with the release bars (``SIGNOFF_RELEASE=1``,
which gives ``signoff run --release``), so the plain and the release verdict
are one run.

At LOOKAHEAD 5
--------------

``make signoff SIGNOFF_RELEASE=1`` from a clone of commit 0cb049d, which
differs from 87e2559 only in the recorded figures of ``arb_tile_la2``, which
this run does not read. It rebuilt both levels from RTL to GDS in 38
minutes on 8 threads:

::

    SIGNOFF PASS arb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=23319 die_area_um2=12917 ... power_mw=47.884 ... setup_slack_ns=0.02102 hold_slack_ns=0.016168
    SIGNOFF PASS arb_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... synth_cells=5599 die_area_um2=70944 ... power_mw=259 ... setup_slack_ns=0.015312 hold_slack_ns=0.012351
    signoff: arb_port SIGNOFF PASS, arb_tile SIGNOFF PASS
    signoff: both levels SIGNOFF PASS and every own check passed

The partition equals release 1.0's in every figure. The tile differs from
release 1.0 in its routing only, because M6 is now blocked over the whole
macro (runs/la2_derivative.rst, section Wire over the macro): setup +15.3
ps against +12.8 ps, hold +12.4 ps against +11.6 ps, drop 1.01% VDD and
0.99% VSS against 1.05% and 0.87%. The own checks:

::

    release-eq: PASS, the partition at LOOKAHEAD 5 equals release 1.0
    scan: PASS: 8 of 8 chains traced, 8 shifted correctly, 3159 flops, 0 faults
    scan: PASS: 10 of 10 chains traced, 10 shifted correctly, 14520 flops, 0 faults
    macro pins: PASS: 31 pin groups, worst slack 38.0 ps by the data sheet
    flat: SS setup: worst 13.0 ps, total negative 0.0 ps, 0 failing of 35701 endpoints
    flat: FF hold: worst 12.5 ps, total negative 0.0 ps, 0 failing of 35614 endpoints
    VDD   partition cell  u_port0/input1182     3.20mV     5.12mV     8.32mV   1.19%  ok
    VSS   partition cell  u_port3/input1257     4.16mV     5.27mV     9.42mV   1.35%  ok
    irsum: PASS
    check_tile_floorplan: PASS
    tile floorplan: every part rejects its bad input, as it must

An earlier try from commit e6a5891 ended with both levels SIGNOFF PASS but
with the flat timing failing on the NULL net of an unconnected driver, and
the check's failing input with it. The fix is in commit 0cb049d.

At LOOKAHEAD 2
--------------

``make signoff-la2 SIGNOFF_RELEASE=1`` from a clone of commit 87e2559, in 34
minutes on 8 threads:

::

    SIGNOFF PASS arb_port_la2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=22422 die_area_um2=12917 ... power_mw=47.638 ... setup_slack_ns=0.038061 hold_slack_ns=0.017073
    SIGNOFF PASS arb_tile_la2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... synth_cells=5612 die_area_um2=70944 ... power_mw=257.92 ... setup_slack_ns=0.025805 hold_slack_ns=0.01394
    signoff: arb_port_la2 SIGNOFF PASS, arb_tile_la2 SIGNOFF PASS
    signoff: both levels SIGNOFF PASS and every own check passed

The own checks on the derivative:

::

    scan: PASS: 8 of 8 chains traced, 8 shifted correctly, 2805 flops, 0 faults
    scan: PASS: 10 of 10 chains traced, 10 shifted correctly, 13104 flops, 0 faults
    macro pins: PASS: 31 pin groups, worst slack 55.0 ps by the data sheet
    flat: SS setup: worst 23.9 ps, total negative 0.0 ps, 0 failing of 32833 endpoints
    flat: FF hold: worst 14.3 ps, total negative 0.0 ps, 0 failing of 32746 endpoints
    VDD   partition cell  u_port0/rebuffer6412     2.72mV     5.08mV     7.80mV   1.11%  ok
    VSS   partition cell  u_port3/FILLER_381_684   4.34mV     5.24mV     9.58mV   1.37%  ok
    irsum: PASS
    check_tile_floorplan: PASS

The first release run at 2, from commit 0cb049d, ended with the tile's
record check failing, as the figures of the tile at 2 had been recorded
before M6 was blocked over the macro:

::

    FAIL  record       18 of 19 items passed, 0 s
            fail cell_area_um2: 1453.7, recorded as 1380.7 (within 27.6)

The figures of placement, routing and slack were recorded again on that
layout with ``--only placement,routing,slack,record --record`` (commit
87e2559), and the run above was made from a new clone. Its figures equal
those of the first run.

The failing inputs of the own checks (``own-fail-tests``), the queue's unit
test and the proof against release 1.0 run in the release run at 5 only.
