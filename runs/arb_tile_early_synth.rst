Early sign-off on the synthesized tile
======================================

The tile's RTL was synthesized with the partition as a black box from its RTL,
because the partition had no abstract yet, and the macro from its stub and
Liberty. The first early run on ``build/arb_tile/synth.v`` failed in ``sdc``
with 10 of 22 items::

  fail derate/func: u_lphy: derated 5%, with a typical view only (at least 10% each way)
  fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
  fail driver/func: core_clk, core_rst_n, fab_clk and 9 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
  fail input_delay/shift: ahb_haddr[0], ahb_haddr[10], ahb_haddr[11] and 48 more: no [[timing.port]] gives input_ns

Two causes. The macro's three Liberty files carry the data sheet's figures
unchanged at every corner, so sign-off takes them as one typical view, which
needs a 10% derate. Both modes now give the macro's cells 0.90 early and 1.10
late. The locked limits give budgets only to the crossbar and AHB ports in
functional mode, so the scan ports, the clocks, resets and scan enable, and
every port in shift mode had no entry to be held to. The tile's configuration
now has entries for them with the delays that the constraints already used.

The second run passed every check that an early run makes::

  PASS  constrained  12 of 12 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          22 of 22 items passed
  SIGNOFF PARTIAL arb_tile (not signed off): 4 passed; not applicable: placement

=========== ======= =========== ========== ==============================
run         sdc     constrained exceptions verdict
=========== ======= =========== ========== ==============================
first       12/22   12/12       3/3        SIGNOFF FAIL
second      22/22   12/12       3/3        SIGNOFF PARTIAL
=========== ======= =========== ========== ==============================

Not judged in these runs: paths into and out of the partition, which had no
Liberty yet, and taps, which a netlist does not have. The 8 partition scan
outputs had no driver yet, which only an early run allows.
