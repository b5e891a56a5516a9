Release run of 1.2
==================

Release 1.2 is commit 4461336. The release run was ``make signoff
SIGNOFF_RELEASE=1`` from a clean clone of that commit with an empty build
folder, after ``make python-packages``, with the locked limits beside the
clone. It rebuilt the released levels at ``LOOKAHEAD`` 5 from RTL to GDS,
then the credit-return ECO from the released partition, and ran every
level's whole sign-off with the release bars (``signoff run --release``)
on 8 threads, followed by the project's checks of each configuration. Every
layout of the run is byte for byte the one that the whole runs of the
README's third table at commit eff2021 judged.

Released levels
---------------

::

    SIGNOFF PASS arb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=23319 die_area_um2=12917 ... power_mw=47.884 ... setup_slack_ns=0.02102 hold_slack_ns=0.016168
    SIGNOFF PASS arb_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... synth_cells=5599 die_area_um2=70944 ... power_mw=259 ... setup_slack_ns=0.015312 hold_slack_ns=0.012351
    release-eq: PASS, the partition at LOOKAHEAD 5 equals release 1.0
    flat: SS setup: worst 13.0 ps, total negative 0.0 ps, 0 failing of 35701 endpoints
    flat: FF hold: worst 12.5 ps, total negative 0.0 ps, 0 failing of 35614 endpoints
    irsum: PASS
    signoff: arb_port SIGNOFF PASS, arb_tile SIGNOFF PASS

Both levels and every own check gave release 1.1's figures.

Credit-return ECO
-----------------

::

    SIGNOFF FAIL arb_port_crd_due (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults
    figures: ... synth_cells=23127 die_area_um2=12917 ... power_mw=48.026 ... setup_slack_ns=0.021021 hold_slack_ns=0.016948
    SIGNOFF FAIL arb_tile_crd_due (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
    figures: ... synth_cells=5599 die_area_um2=70944 ... power_mw=259.57 ... setup_slack_ns=0.008335 hold_slack_ns=0.012351
    eco: PASS, the ECO's netlist equals the patched RTL
    scan: PASS: 8 of 8 chains traced, 8 shifted correctly, 3168 flops, 0 faults
    scan: PASS: 10 of 10 chains traced, 10 shifted correctly, 14556 flops, 0 faults
    macro pins: PASS: 31 pin groups, worst slack 38.0 ps by the data sheet
    flat: SS setup: worst 12.3 ps, total negative 0.0 ps, 0 failing of 35773 endpoints
    flat: FF hold: worst 12.5 ps, total negative 0.0 ps, 0 failing of 35686 endpoints
    irsum: PASS
    check_tile_floorplan: PASS
    signoff: arb_port_crd_due SIGNOFF FAIL, arb_tile_crd_due SIGNOFF FAIL
    signoff: not passed: crd-due

Under the release bars nothing may be open, so each ECO level ends SIGNOFF
FAIL on the one item that signoff/pending lists for it, where the whole runs
without those bars ended SIGNOFF OPEN. The partition's equivalence check
left the same 84 CRC registers undecided. The tile's check of the levels
failed because the partition's run did not pass. Every other check of both
levels passed, the record check among them, and every own check of the ECO
passed, each failing input included: the term search, the patch plan, the
scan and latency checks, eqcheck's proof and its swapped terms, the
abstract's pin order, the stale patch, and the two bench runs on release
1.1's RTL and on the due vector alone.

The whole run took 79 minutes. ``make handoff`` was run in the build folder
of the whole runs, whose layouts are the same files, and built and read back
26 files of each configuration (build/handoff and build/crd_due/handoff, 46
read-back lines each).

Not run: ``make signoff-la2``, since the derivative at ``LOOKAHEAD`` 2 does
not change in release 1.2.

======================= ============== ============== ==============
level                   verdict        setup at SS    hold at FF
======================= ============== ============== ==============
arb_port                SIGNOFF PASS   +21.0 ps       +16.2 ps
arb_tile                SIGNOFF PASS   +15.3 ps       +12.4 ps
arb_port_crd_due        SIGNOFF FAIL   +21.0 ps       +16.9 ps
arb_tile_crd_due        SIGNOFF FAIL   +8.3 ps        +12.4 ps
======================= ============== ============== ==============
