Clock tree, port skew and repair at two corners
===============================================

The first clock tree reported 189 ps of setup skew. That figure pairs a
register with the CLK pin of a clock gate, which sits about 110 ps up the
tree, and it is the gate's own enable check that the pair belongs to::

   277.52 source latency u_ingress.ready$_DFF_P_/CLK ^
  -105.18 target latency u_ingress.u_data_gate.u_cell/CLK ^
   189.46 setup skew

Sign-off holds only the registers on port paths to the mean arrival, within
30 ps at ASAP7, and counts neither clock gates nor macros as sinks. The
builder's own report of the same tree gave a register spread of 18.7 ps, the
gated branches included. The clock stage now reports what sign-off judges
itself: the arrival, midway between early and late, of each register's clock
pin against the mean over all registers, for the registers that an input
port reaches or that start a path to an output port, and the largest clock
slew at a register::

  clock: mean arrival 208.3 ps over 3165 registers, 1546 on port paths, worst +6.8 ps at u_queue_cache.record_free[20]$_SDFF_PP1_/CLK (limit 30)
  clock: slew at register clock pins up to 37.6 ps (limit 60 at TT)
  clock: register files clocked -4.3 to +9.4 ps from the mean

The tree is built on the M5 wire values. After it the constraints are read
again with ``::clock_tree_built`` set, so that the port budgets count from the
register nearest the mean arrival, and setup and hold are repaired with the
SS and FF libraries loaded as two corners, hold with a margin of 20 ps.

Register files on the tree
--------------------------

The closing notes advise taking the register files' clock pins off the tree
and hanging them on the register tree after it. Both ways of hanging them
were tried on the same placement:

================================= =========== =========== ========= ===========
register-file clock pins          SRAMs from  clock slew  hold      hold after
                                  the mean    at SS       buffers   repair
================================= =========== =========== ========= ===========
on the tree                       -0.8 to     37.4 ps     906       +20.0 ps
                                  +7.2 ps
on the leaf of the nearest        up to       841 ps      5,957     -192.5 ps
register                          +430 ps
on the net that feeds the nearest -7.9 to     593 ps      5,968     -154.4 ps
ungated leaf                      +185 ps
================================= =========== =========== ========= ===========

The clock pins of the data SRAMs lie 25 um from the band, at the far end of
each SRAM's pin edge, so a leaf net stretched to them loses its edge, and the
nearest register was often behind a clock gate. On the tree the builder gives
them leaf buffers of their own in the channels and clocks them with the
registers, so the script leaves them there.

Results
-------

==================================== ============ ============ ============
figure                               first tree   this tree    routed
==================================== ============ ============ ============
setup WNS, SS (flow)                 +28.0 ps     +31.1 ps     +9.2 ps
hold WNS, SS and FF (flow)           +30.3 ps,    +20.0 ps     +16.8 ps
                                     SS only
register spread (CTS-0901)           18.7 ps      19.0 ps
worst port register from the mean    not measured +6.8 ps      -6.3 ps
clock slew at registers, SS          41.4 ps      37.6 ps      39.6 ps
hold buffers                         242          931          1,109
utilization                          53.3%        54.2%        54.5%
==================================== ============ ============ ============

Sign-off's timing group on the routed partition agrees: 9.0 ps of port skew,
25.4 ps of clock skew and 27.1 ps of clock slew at TT (``runs/arb_port_route.rst``).
The first tree had hold repaired at SS alone, and its netlist had 121.824 um
of width and no CRC region, so the columns compare the flows, not one
database.
