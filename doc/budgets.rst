Port budgets of arb_port
========================

The port partition ``arb_port`` meets two neighbours in the tile. Its
``xb_*`` pins on the north edge face the crossbar ports of the top, and its
``tx_*``, ``lp_*``, ``cfg_*`` and ``sts_*`` pins on the spine edge face the
spine station and the tile registers. This page derives the input and output
delays that the partition's constraints (``constraints/arb_port.func.sdc``)
give those pins, so that you can check them against the top whenever the top's
figures or its floorplan change.

Every delay counts from the mean clock arrival at the partition's registers,
which the constraints take from ``at_mean_arrival``. The top's own budgets
count from the same point, because the partition's clock pin is driven early
by the partition's insertion and its registers line up with the spine's
(the architecture, section Clocks and resets). Cell delays are read from the
ASAP7 RVT Liberty at SS (0.63 V, 100 C) for the late figures and at FF for the
early ones. Wires use the platform's layer values (M4 and M5 about 0.02 kohm
and 0.18 fF per um, M6 0.012 kohm and 0.176 fF per um).

Budgets
-------

================================== ====== ======== ======== ======== ========
pins                               dir    min (ps) max (ps) load     driver
================================== ====== ======== ======== ======== ========
``xb_valid xb_chan xb_sop``        in     20       465               BUFx4
``xb_desc xb_data xb_rxcrd_*``     in     20       465               BUFx4
``xb_ready xb_crd_*``              out    0        460      2 fF
``tx_ready lp_* cfg_* core_rst_n`` in     25       210               BUFx4
``tx_valid tx_sof tx_data sts_*``  out    -45      150      22 fF
``scan_in``                        in     25       210               BUFx4
``scan_out``                       out    -45      150      2 fF
================================== ====== ======== ======== ======== ========

In shift mode the functional pins keep these figures against the 10 ns
clock, and ``scan_in`` and ``scan_out`` get 2,000 ps each way, a fifth of the
period, because the chains run from partition to partition across the top.
An output delay below zero asks the partition to hold its output that long
after the edge.

Crossbar side
-------------

The top's crossbar ports take a 420 ps input delay and a 400 ps output delay
(the architecture, section Timing budgets). Between such a port and the
partition pin straight below it the top adds one port buffer (BUFx4) and
about 6 um of wire across the north strip, so the partition's budgets grow by
what those two take.

============================================ ======== ========
step, crossbar into the partition            late     early
============================================ ======== ========
top input delay at ``xbN_*``                 420      0
port buffer, BUFx4 into 2 fF                 43       21
north strip wire, 6 um                       1        0
partition input delay (rounded)              465      20
============================================ ======== ========

============================================ ======== ========
step, partition out to the crossbar          late     early
============================================ ======== ========
top output delay at ``xbN_*``                400      0
north strip wire, 6 um                       1        0
port buffer, BUFx4 into the top's 10 fF      57       28
partition output delay (rounded)             460      0
============================================ ======== ========

The early output figure is left at 0 ps. The buffer's early delay would allow
a hold budget of about 28 ps below zero, and you keep that as margin. The
2 fF load stands for the port buffer's input and the strip wire.

Spine side
----------

The spine pins meet the spine station registers, or the tile registers for
``cfg_*`` and ``sts_*``, between 5 um (``u_port1`` and ``u_port2``) and about
120 um away (``u_port0`` and ``u_port3``, whose buses cross the inner
partition on M6 unbuffered and are buffered again in the spine). The budgets
follow the far copy, so that one netlist serves all four. The allowance for
clock skew is the 30 ps within which sign-off holds the registers on port
paths to the mean arrival at ASAP7.

============================================ ======== ========
step, spine into the partition               late     early
============================================ ======== ========
station register, clock to QN                80       36
station driver, BUFx4 into 22 fF             78       20
M6 wire, 120 um (0.5 R C)                    15       0
skew between station and partition           30       -30
partition input delay (rounded)              210      25
============================================ ======== ========

============================================ ======== ========
step, partition out to the spine             late     early
============================================ ======== ========
M6 wire, 120 um (0.5 R C)                    15       0
spine buffer, BUFx4                          40       0
station register setup (late), hold (early)  22       -13
skew between station and partition           30       -30
top's need                                   107      -43
partition output delay                       150      -45
============================================ ======== ========

The output budget leaves 43 ps more than the top needs, for detours round the
spine buffers. The partition's own output driver sees the 22 fF of the
120 um wire through ``set_load``, so its delay into that wire is counted in the
partition. Every spine output is a register output, so the partition keeps
more than 600 ps of the cycle for a path that needs less than 200 ps.

``core_rst_n`` comes from the tile's reset synchronizer in the spine and
takes the spine budget. It also forces ``xb_ready`` and ``tx_valid`` low
through logic alone, so at the base period of 941.2 ps its paths to those
two outputs must fit 941 - 28 - 210 - 460 = 243 ps (to ``xb_ready`` on the
far edge) and 941 - 28 - 210 - 150 = 553 ps (to ``tx_valid``). The windows
at the shorter period of the speed grade are in section The 1.125 GHz grade.

In the flow
-----------

The constraints carry these figures unchanged through every stage. Before the
clock tree ``at_mean_arrival`` gives the bare clock. Once the tree is built,
the flow reads the constraints again with ``::clock_tree_built`` set, and
every delay then counts from the register nearest the mean arrival, at each
corner. The timing views for the top are written from the routed database and
the same constraints without their ``set_driving_cell`` lines, one corner to a
session, so that no driver delay is counted into the arcs. On the routed
partition the registers on port paths lie within 9 ps of the mean arrival,
inside the 30 ps that the spine budgets allow for.

Checks
------

Sign-off holds the constraints to these budgets through the ``[[timing.port]]``
entries of ``signoff/arb_port.toml``, and the flat timing of the tile with
both levels' parasitics shows whether the top keeps to its side. If the top
moves a station, or the north strip grows, rework the tables above and change
the constraints and the sign-off entries together.

The derivative at LOOKAHEAD 2
-----------------------------

The partition at ``LOOKAHEAD`` 2 has the same pins, outline, pin places and
constraints as at 5, and its sign-off configuration carries the same
``[[timing.port]]`` entries, so the budgets above apply unchanged. Its whole
sign-off met them (runs/la2_derivative.rst): setup +38.1 ps at SS and hold
+17.1 ps at FF over every path, ports included, with the registers on port
paths within 12.3 ps of the mean arrival. The partition has 22,422 cells
after synthesis and 27,805 after layout, and fills 53.3% of the core.

The 1.125 GHz grade
-------------------

The speed grade builds the partition at ``LOOKAHEAD`` 5 with ``core_clk`` at
888.889 ps (1.125 GHz) at SS, 0.63 V and 100 C. The constraints take the
period from the configuration and every port delay in ps, so the same files
serve both grades. The grade's sign-off configuration
(``signoff/arb_port_fast.toml``) carries the base's ``[[timing.port]]``
entries, because no step of the tables above depends on the period:

- The crossbar side starts from the top's 420 ps input and 400 ps output
  delay. These are delays of the crossbar's own logic and wires, so they are
  given in ps and do not scale with the clock. The port buffer and the strip
  wire are unchanged as well, and the partition keeps 465 and 20 ps in and
  460 and 0 ps out. The 52.3 ps that the shorter period takes therefore comes
  out of the paths inside the partition and the top.
- The spine side is built from the station register, the buffers, the M6
  wire and the 30 ps skew allowance. These are cell, wire and clock-tree
  figures that the period does not change, so 210 and 25 ps in and 150 and
  -45 ps out stand.

Only the reset windows shrink. Each is the period less the 28 ps of setup
uncertainty, the 210 ps input budget of ``core_rst_n`` and the output budget
of the pin, for example 888.9 - 28 - 210 - 460 = 191 ps to ``xb_ready`` and
888.9 - 28 - 210 - 150 = 501 ps to ``tx_valid``.

============================================== ============ ============
path from ``core_rst_n``                       941.2 ps     888.9 ps
============================================== ============ ============
to ``xb_ready``                                243 ps       191 ps
to ``tx_valid``, ending at a station register  553 ps       501 ps
to ``tx_valid``, ending at a station clock     434 ps       382 ps
gate clocked 119 ps ahead
============================================== ============ ============

The ``tx_valid`` budget assumes that the output ends at a station register
clocked at the mean arrival. It ends instead at the enable of the station's
data clock gate (``u_stationN.u_data_gate`` in ``spine_station``), which
drives the 256 data registers through a tree of its own and is therefore
clocked ahead of them. The gate checks its enable against its own early
clock, so the window shrinks by the gate's lead over the mean arrival. The
tile's clock-tree stage reports that lead as it reports the macro pin's,
with one line in its log for each station and corner::

    cts: u_station0.u_data_gate leads the mean register arrival by N ps at ss

The four gates lead by 112.5 to 118.6 ps at SS in release 2.0's tile at
``LOOKAHEAD`` 5, and by 112.7 to 117.5 ps in the first layout of the
1.125 GHz grade (the run record of the 1.125 GHz grade, section Clock gate).
At the larger figure the window is 888.9 - 28 - 210 - (150 + 118.6) =
382 ps. The plan of the grade counted 178 ps, the gate's lead over the reset
synchronizer itself in the tile at ``LOOKAHEAD`` 2 before its edge buffers
were fixed (the run record of the second base, section Tile). The
synchronizer's own late clock belongs to the 30 ps of skew inside the input
budget, so the mean arrival is the right reference.

The 501 ps window therefore holds only once the gate sits at its registers'
level of the tree. Until then, budget the arc against the gate's own clock,
1 ps less for every ps of the reported SS lead. In the grade's first tile
the arc through the partition took 391.9 ps at SS, 10 ps over that window,
and the gating check still met with +70.5 ps, because the stages ahead of
and behind the partition took about 110 ps less than their 210 and 150 ps.

The macro's pins (the specification, section Clocking) are a different case,
because their setup and hold do not move alike with the period. Setup loses
the 52.3 ps, so the least SS setup slack in the integration notes (section
Macro pins), 290.1 ps on ``port_en``, comes to about 238 ps at the grade.
Hold does not depend on the period, and the worst figures of the macro's pins
are FF holds on the macro's outputs into the stations. The hold repair met
them with chains of buffers against the macro's earliest output change of
0 ps (the design review, row R2-5). Those paths must keep their delay when
faster cells go in at the grade.
