Tile to GDS on the routed partition
===================================

The tile was built from synthesis to GDS on the partition's views written
from its routed database (``build/arb_port/views`` of 07:31), 122.040 um
wide, whose clock pin carries an insertion of 282 ps at SS and 159 ps at FF.
The outline is 619.704 x 114.48 um, and the top has 11,030 placed cells of
its own (1,481 um2, fill and taps left out).

Clock tree
----------

The tree drove each partition's clock pin ahead of the top's registers by
its insertion, and the macro's pin ahead by its own 160 ps::

  cts: u_lphy/clk 157.1 ps ahead of the mean register arrival at ss
  cts: u_lphy/clk 83.5 ps ahead of the mean register arrival at ff
  cts: u_port0/core_clk at 310.3 ps, 292.5 ps ahead of the mean register arrival at ss,
       insertion 282.0 ps, registers -10.6 ps from the top's

The partitions' registers lie between -10.6 and -4.7 ps of the top's mean
at SS, and between -5.7 and +8.6 ps at FF. At FF the macro's lead is 84 ps,
since the tree is faster there and the data sheet keeps its 160 ps. The tree
has 109 buffers on ``core_clk`` (1,803 sinks, 11 levels) and 5 on
``fab_clk`` (97 sinks). ``lane_clk`` has none.

Routing
-------

Global routing closed without overflow. On the views of 06:23 the first
detailed routes met setup but left hold at FF 1.1 ps above met on extracted
wires, against the 10 ps that the repair on global routes had aimed for; the
worst ends were crossbar inputs into ``u_port2``. ``repair_routed_timing``
with margins of 5 ps for setup and 8 ps for hold now follows the detailed
route, and took that hold to +12.0 ps. The router left no violation, and
``check_wiring`` no fault.

=========================== ========== ========== ========== ============
stage                       WNS SS     TNS SS     hold FF    note
=========================== ========== ========== ========== ============
placement                   -24.3 ps   -117.8 ps  +6.6 ps    estimates
clock tree                  -86.5 ps              +10.5 ps   placement RC
global route                -10.2 ps   -32.5 ps   +10.5 ps   no overflow
detailed route              +8.3 ps    0          +12.4 ps   0 violations
sign-off timing             +10.2 ps   0          +12.3 ps   extracted
=========================== ========== ========== ========== ============

The clock-tree figures use the placement estimate, which prices every wire
at the platform's average layer, so they read worse than the global routes
on the same cells. Sign-off gives +217.8 ps of setup at FF and +31.6 ps of
hold at SS, a skew of 24.8 ps among the top's registers, a latency of 509 ps
at SS, a clock slew of 24.8 ps at TT and 13.3 ps between the port registers
and the mean.

The GDS merge took the partition's GDS and left the black box ``lphy_quad``
empty. The picture is ``doc/images/arb_tile_layout.png``.

Sign-off
--------

``signoff run signoff/arb_tile.toml --only timing`` and ``--only layout``
were run on the routed tile, with ``-j 4``:

============== ===================================================================
group          items that fail
============== ===================================================================
timing         none: electrical, parasitics, corners, slack, clocks,
               constrained, exceptions and sdc pass
layout         ``ir``: 26.9% (VDD) and 20.3% (VSS) at the macro's pins, against
               1.5%; ``routing``: the pending row ``arb_tile:routing`` now
               covers nothing and must go
============== ===================================================================

Placement, grid, macros and power passed, and antenna does not apply to the
kit. The top's own cells drop by 1.3% at most and the partitions' pins by
0.04%. On the views of 07:05 the ``electrical`` check had failed on the
partitions' ``scan_en`` pins (40.8 fF, 160 ps allowed, up to 0.197 ns
reached from the nearest row). The partition's views of 07:31 give the pin
14.7 fF and 285 ps, and it passes. The drop is discussed in the record of
the grid.

Not run here: the whole sign-off, DRC and LVS, flat timing across both
levels, and the drop with the partitions' own power, which waits for the
partition's sign-off run.
