Release run
===========

``make signoff`` was run from a clean clone of commit 7b20628, release 1.0,
with an empty build folder, on 8 threads. It rebuilt both levels
from RTL to GDS, ran the whole sign-off of the partition and then of the
tile, and every project check. Its flow figures equal those of the closure
runs: the tile's route read 5.6 ps of setup at SS, and its ECO resized 7
cells and reached 19.3 ps.

Verdicts
--------

::

    SIGNOFF PASS arb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=23319 die_area_um2=12917 ... power_mw=47.884 ... setup_slack_ns=0.02102 hold_slack_ns=0.016168
    SIGNOFF PASS arb_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... synth_cells=5599 die_area_um2=70944 ... power_mw=258.95 ... setup_slack_ns=0.012823 hold_slack_ns=0.011648
    signoff: arb_port SIGNOFF PASS, arb_tile SIGNOFF PASS
    signoff: both levels SIGNOFF PASS and every own check passed

Static drop, from the two runs' ir checks and ``make own-ir-sum``:

::

    arb_port ir/VDD.log: Percentage drop  : 0.46 %
    arb_port ir/VSS.log: Percentage drop  : 0.59 %
    arb_tile ir/VDD.log: Percentage drop  : 1.05 %
    arb_tile ir/VSS.log: Percentage drop  : 0.87 %
    VDD   partition cell  u_port0/input1182     3.20mV     5.11mV     8.31mV   1.19%  ok
    VDD   macro pins      u_lphy                0.00mV     2.15mV     2.15mV   0.31%  ok
    VSS   partition cell  u_port3/input1257     4.16mV     5.27mV     9.42mV   1.35%  ok
    VSS   macro pins      u_lphy                0.00mV     4.21mV     4.21mV   0.60%  ok
    irsum: PASS

The own checks:

::

    scan: PASS: 8 of 8 chains traced, 8 shifted correctly, 3159 flops, 0 faults
    scan: PASS: 10 of 10 chains traced, 10 shifted correctly, 14520 flops, 0 faults
    vt: PASS: every level within 28% SLVT
    macro pins: PASS: 31 pin groups, worst slack 33.0 ps by the data sheet
    flat: SS setup: worst 13.0 ps, total negative 0.0 ps, 0 failing of 35701 endpoints
    flat: FF hold: worst 11.9 ps, total negative 0.0 ps, 0 failing of 35614 endpoints
    check_tile_floorplan: halo        PASS 373223 standard cells, 0 in the halo
    check_tile_floorplan: over-macro  PASS ... 0 below M7 over the macro
    tile floorplan: every part rejects its bad input, as it must

Every figure in the README's table at commit 7b20628 was compared with this
run and agrees.

Release bars
------------

After the run, ``signoff run --release`` was run at each level in the same
clone, each with its own output folder:

::

    SIGNOFF PASS arb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS arb_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off
--------

``make handoff`` then built every view in the same clone (242 MB in
build/handoff, 26 files, 46 read-back lines), with the tile's supply pins
cut to 85 VDD and 87 VSS shapes under its pads, and ``make handoff-fails``
showed the read-back rejecting every damaged view.
