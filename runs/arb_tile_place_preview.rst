Placement on a preview of the partition's abstract
==================================================

The partition's own abstract had not been written yet, so its abstract script
was run on the partition's current placement (``build/arb_port/4_place.odb``)
into a scratch folder of the tile, and the tile was built on that preview
through global placement. The preview is 118.368 x 105.84 um, not the planned
105.84 um square, so the floorplan laid a 604.368 x 114.48 um outline::

  floorplan: note: the partition is 118.368 x 105.84 um, not the planned 105.84 um square
  floorplan: u_port2 MY at 357.288 2.16
  floorplan: u_lphy at 254.208 0, centre 0.024 um from the spine's
  pdn: 1584 landings on the partitions' M5 straps

The first placement missed setup by 285 ps at SS (TNS -5.6 ns)::

  u_port2/scan_in[0] (arb_port)         763.76 1049.17 -285.42 (VIOLATED)
  scan_out[2] (output)                  513.18  766.49 -253.32 (VIOLATED)
  u_regs.stall[31]$_SDFF_PP0_/D         883.15 1082.72 -199.57 (VIOLATED)

Two causes. The partition's functional view keeps the setup arcs of
``scan_in`` and the clock-to-output arcs of ``scan_out``, so the chains between
the partitions and to the ports were timed at 941 ps, though the partition
pins lie on its south edge and the hop from ``u_port1`` to ``u_port2`` runs
about 340 um round the macro. These paths work only in shift mode, so the
functional constraints now hold them to the 10 ns shift period, through the
partitions' scan pins. The rest were the register counters: ``sts_stall`` of
``u_port0`` reaches the spine at 427 ps through 150 um of wire and then passes
26 levels of the counter's increment, as synthesis had built it for an early
input. Setup repair after global placement, which the placement script did not
run, rebuilt those cones.

=========================== ========== ========= ========== =======================
run                         WNS (ps)   TNS (ps)  hold (ps)  note
=========================== ========== ========= ========== =======================
first placement             -285.4     -5642.6   8.3        scan hops, counters
scan bound, setup repair    71.3       0         8.3        at SS, hold at FF
=========================== ========== ========= ========== =======================

The early sign-off on this placement then reported ``exceptions`` failing on
the bound of the link state (``set_max_delay -from [get_clocks lane_clk]
-through ... -to ...``, 0 endpoints), which it had counted on the netlist.
The timer applied that bound to all four paths in a session of its own. With
the bound written ``-through`` the macro's ``link_up`` pins ``-to`` the
synchronizer's first stage, the early run passed::

  PASS  placement    2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          22 of 22 items passed
  SIGNOFF PARTIAL arb_tile (not signed off): 5 passed

These figures rest on a preview of the abstract and are estimates. Not run
here: the tile on the partition's delivered abstract, the clock tree and
routing, and the scan chains of the top, which are not stitched yet.
