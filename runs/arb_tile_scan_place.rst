Scan and the spine's edges at placement
=======================================

These runs took the tile from the old flow through placement to one with the
top's scan chains, and were judged at placement and global route. They used
preview abstracts of the 122.040 um partition, written into a scratch folder
from its placement and then from its clock tree, so their slacks are
estimates for the choices made, not results of the delivered partition.

Scan swap and stitch
--------------------

The first placement with the scan flops missed setup by 160.7 ps at SS (TNS
-12.0 ns). The swap makes new instances, and the timer had dropped every
exception that named the old ones::

  [WARNING STA-3294] set_max_delay -from {instance u_bridge.req_q$_SDFFE_PP0P_}
  -to {instance u_bridge.u_req_sync.first$_DFF_P_} is dropped: instance
  u_bridge.req_q$_SDFFE_PP0P_ is gone

so the crossings between the clocks were timed as ordinary paths. The
placement script now reads the constraints again after the swap, and the
same run gave -30.9 ps (TNS -112.6 ps), all of it on the partition's reset
and configuration inputs of the placed preview.

The ``scan_en`` tree found only 44 loads on its net. Timing-driven global
placement had buffered the net of 1,900 loads by fanout during its own
repair. With the net marked ``dont_touch`` while global placement runs, the
tree took all of them: 1,888 pins on 81 leaves and 12 branches, and the four
partitions' pins on the root. The chains came out as 1,791 flops on chain 8
(core_clk) and 93 on chain 9 (fab_clk). The 7 synchronizer first stages stay
plain, and the 4 flops of the reset synchronizers have no scan flop.

Buses across the inner partitions
---------------------------------

Behind the clock tree the worst path ran from ``u_station3`` to
``u_port3/lp_link_up``, at -55.3 ps. Repair had cut the wire for length, and
the legalizer put its buffers in the only rows near the pin, those of the
north strip, so the net went up 80 um, east 150 um and down the channel::

  66.67  623.33 v u_station3.port_lp_link_up$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
  ...
  25.41  817.90 ^ max_length5707/Y (BUFx12f_ASAP7_75t_SL)     at (493.9, 109.1)
  22.78  840.68 ^ u_port3/lp_link_up (arb_port)
         -55.25   slack (VIOLATED)

Each net on the spine side of ``u_port0`` and ``u_port3`` now gets one buffer
at the spine's edge, level with its pin, fixed before global placement, and
the wire over the inner partition is kept from repair. The path then took
143 ps from the register's output to the pin, against 217 ps before. The
next worst path ran from the core reset synchronizer, which the placer had
put in the spine's south-west corner, to ``u_port3/core_rst_n``. At global
route it missed by 62.7 ps, and the route stage refused to start. Held to the
spine's centre during global placement, the synchronizer's paths met.

============================================== ========= ========= =========
run (preview abstracts)                        place SS  groute SS route SS
============================================== ========= ========= =========
scan swap, exceptions dropped                  -160.7    not run   not run
exceptions read again                          -30.9     not run   not run
clock-tree preview, no edge buffers            +7.1      +12.9     +23.8
edge buffers, reset synchronizer free          -114.9    -62.7     refused
edge buffers, synchronizer at the centre       -21.9     +15.6     +11.3
============================================== ========= ========= =========

Slacks are worst setup slack in ps. The run without edge buffers closed on
the estimates, but with the buffers of those nets in the north strip. The placement slack varies by some 100 ps between runs of
like settings, so the choices were judged at global route.
