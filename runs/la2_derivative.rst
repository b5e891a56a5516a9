Derivative at LOOKAHEAD 2
=========================

These runs took the RTL with the window rotation (commits a1c8a59 and
f2d3917) through the unchanged flow at ``LOOKAHEAD`` 2, in release 1.0's
outlines, with ``make views-la2`` into build/la2. Synthesis ran on 6
threads, the partition's layout on 6 and the tile's on 4.

Synthesis and layout
--------------------

The first synthesis at 2, on a1c8a59, warned that the window and the queue
read class vectors by a 2-bit index that could pass their end. f2d3917
selects by comparison instead, the warnings went, and the partition came
out at 22,422 cells against 22,782 before. The netlist at 5 stayed equal to
release 1.0's (tools/notes_release_eq.rst).

=============================== ============ ============
figure                          at 5         at 2
=============================== ============ ============
cells after synthesis           23,319       22,422
registers                       3,159        2,805
cells placed and routed         29,064       27,805
utilization, routed             54.8%        53.3%
partition setup, flow, SS       +10.4 ps     +23.5 ps
partition hold, flow, FF        +16.2 ps     +18.4 ps
tile setup after ECO, SS        +19.3 ps     +22.3 ps
tile hold after ECO, FF         +11.9 ps     +10.1 ps
router violations               0            0
=============================== ============ ============

The figures at 5 are the rebuild of release 1.0's RTL on this machine, which
equals release 1.0's own run. Global routing of the tile ended with no
overflow at both values. The partition at 2 has 2.1% less cell area in the
same core, so its utilization is 53.3%, below the planned 54%. The outline
is kept, as release 1.0's outlines are a condition of the derivative, and
the die-area goals hold.

Sign-off
--------

Whole runs with ``--record`` at commit 29ac54b (partition) and the same
RTL and bench for the tile, each in a folder of its own:

::

    SIGNOFF PASS arb_port_la2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_port_bytes_per_kcycle=32000 bench_slot_fill_pct=73 bench_idle_latency_cycles=7 bench_busy_latency_cycles=14 synth_cells=22422 ... setup_slack_ns=0.038061 hold_slack_ns=0.017073
    SIGNOFF PASS arb_tile_la2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=5612 die_area_um2=70944 ... setup_slack_ns=0.026218 hold_slack_ns=0.009854

The drop was 0.39% on VDD and 0.62% on VSS in the partition, and 1.16% and
1.00% in the tile. Coverage reached 100% of lines and 99.6% of branches at
both levels. The partition's mutants were 29 of 30 and 20 of 20; the tile's
were 29 of 30 and 17 of 20. Of the tile's survivors, two were known at 5 and
two were new: the window's set of held classes and the queue's tail, both
in ``u_port2``, where no case made a rotation. The case rotation_port2 was
written for them (doc/verification.rst). The own checks on these layouts gave
every level within the SLVT share (2.2% in the partition, 4.1% in the top's
own cells) and 50.2 ps as the worst macro-pin slack.

Wire over the macro
-------------------

The project's floorplan check of the tile at 2 failed on its over-macro
part, while sign-off's routing check passed:

::

    check_tile_floorplan: over-macro  FAIL 378448 shapes of 13461 routed nets read, 5 below M7 over the macro, ...
    check_tile_floorplan:   net net2076: M6 shape over the macro at (329.468, 24.000) to (373.344, 24.032)

The net is the top's scan link into ``u_port2``'s ``scan_in[7]``. The
router ran it on M6 for 44 um along the macro's north edge, inside the band
that the flow leaves open on M1 to M6 so that the macro's pins on M5 can be
reached. The macro has no signal pin on M6, so the band serves no purpose
there. The floorplan now blocks M6 over the whole macro and keeps the bands
on M1 to M5 only. Rebuilt from the floorplan on, both configurations pass
the check:

============================= ============ ============
tile after ECO                at 5         at 2
============================= ============ ============
setup at SS, before the fix   +19.3 ps     +22.3 ps
setup at SS, after            +16.1 ps     +29.5 ps
hold at FF, before            +11.9 ps     +10.1 ps
hold at FF, after             +12.5 ps     +14.5 ps
wires below M7 over the macro 0            0 (5 before)
============================= ============ ============

The tile at 5 therefore changes from release 1.0's layout in its routing,
and its figures are those of the release run of 1.1.

Unconnected driver in the flat timing
-------------------------------------

The first release run of 1.1 (commit e6a5891) ended with both levels SIGNOFF
PASS, but the project's flat timing failed before it timed anything:

::

    flat: SS Warning 101: flat_timing.tcl line 1, object 'NULL' not found.
    flat: fault: 2 faults in the SS log .../flat/sta_ss.log

The tile routed with M6 blocked over the macro has two full adders of the
register counters whose carry output timing repair left unconnected, having
rebuilt that function in another cell. The flat timing's count of drivers
without parasitics asked the timer for the loads of their net, which is
NULL, and the timer warned. The check now counts such a driver as one
without a load, as it counts spare register-file outputs. On the same
layout it then passed, with 12.5 ps as the top's worst hold at FF. Its
failing inputs are run again in the release run.
