Placement on the partition's abstract
=====================================

The partition's abstract arrived as 121.824 x 105.84 um, wider than the
planned 105.84 um square, so the floorplan laid a 618.192 x 114.48 um outline
from it. The grid joined every shape and recorded 1656 landings on the
partitions' M5 straps::

  floorplan: note: the partition is 121.824 x 105.84 um, not the planned 105.84 um square
  floorplan: die 618.192 x 114.48 um, spine 254.016 to 364.176, strip from 108.54
  floorplan: u_lphy at 261.12 0, centre 0.024 um from the spine's
  [INFO PSM-0040] All shapes on net VDD are connected.
  pdn: 1656 landings on the partitions' M5 straps in build/arb_tile/reports/partition_landings.csv

On the first abstract the tile placed with 79.5 ps of setup slack at SS. The
partition then wrote its abstract again (after its LOOKAHEAD change), and the
same flow gave 26.4 ps, in three runs alike. The worst path was in both cases a
register counter: ``u_port1/sts_stall`` leaves the pin at 190 ps, crosses
about 150 um to the spine and enters the counter's increment at the start of
a chain of 24 gates::

  190.35  190.35 ^ u_port1/sts_stall (arb_port)
   ...
  857.15 ^ u_regs.stall[63]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R)

Synthesis had built the increment for an input that comes early, because its
estimate saw the pin but not the wire. The top is now synthesized twice once
the abstract exists: a first pass gives the floorplan, and the second builds
the netlist inside it (``FLOW-068 ... places 2465 of 2465 port bits, 5 of 5
macros``). Its estimate then missed the clock by 25 ps at the bridge's read
data, which placement repaired.

======================================= ========== ======== ========= ========
run                                     WNS SS     TNS SS   hold FF   cells
======================================= ========== ======== ========= ========
first abstract                          +79.5 ps   0        +8.3 ps   10423
second abstract                         +26.4 ps   0        +8.3 ps   11762
second abstract, synthesis in floorplan +41.2 ps   0        +8.3 ps   11798
======================================= ========== ======== ========= ========

The cells are the top's own as placed: logic, repair buffers, 1434 port
buffers and 1482 taps; 2.5% of them are SLVT. The early sign-off on the last
placement passed every check that it makes::

  PASS  placement    2 of 2 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          22 of 22 items passed
  SIGNOFF PARTIAL arb_tile (not signed off): 5 passed

A first try of the clock tree on this placement showed 2.2 ns of slew at the
partitions' clock pins. The abstract was written from the partition's
placement, before its own tree, so its ``core_clk`` pin is 1.56 pF with no
insertion, which no tree at the top can drive. The tree waits for an abstract
written after the partition's clock tree.

Timing here is at placement with ideal clocks and estimated wires, against the
partition's abstract, so every figure is an estimate. Not run: the clock tree
on a fitting abstract, routing and the top's scan stitching.
