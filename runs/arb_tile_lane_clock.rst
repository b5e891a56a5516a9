The lane clock and the tree builder
===================================

The clock tree and routing scripts were first tried on a throwaway stand-in of
the partition, before any abstract existed. Routing left five violations, all
on ``lane_clk`` at the macro's pin::

  Violations left: 4 Lef58EolKeepOut on M7, 1 Short on M7.
  violation type: Short
    srcs: net:lane_clk net:clknet_0_lane_clk
    bbox = (277.8240, 0.0000) - (277.8560, 0.2560) on Layer M7

The tree builder had put a buffer between the ``lane_clk`` port and the
macro's ``lane_clk`` pin. The port lies on the pin's own shape, so the two
nets then overlapped. Listing the clock nets for the builder instead left the
gated branches of the stations unbalanced, and the check of the macro's early
clock stopped the run::

  cts: u_lphy/clk leads by 228.2 ps at ss, not 160 ps

The clock tree script now takes the macro's ``lane_clk`` pin off its net while
the tree is built and joins it again afterwards, and every stage marks the
lane nets ``dont_touch``. With that, the macro's pin led the mean register
arrival by 167.5 ps at SS and routing finished with no violation.

=============================== ================= =====================
tree                            macro clk lead SS router violations
=============================== ================= =====================
default                         152.9 ps          5 (lane_clk short)
clock nets listed               228.2 ps          not routed
lane_clk pin off while built    167.5 ps          0
=============================== ================= =====================

These runs used a stand-in of the partition with no timing view, so the
figures show only that the scripts work. At FF the lead was 90 ps, because the
tree is faster there while the data sheet keeps 160 ps; the script checks the
lead at SS only.
