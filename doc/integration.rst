Integration notes
=================

Bandama-ARB is delivered as the hardened tile ``arb_tile``, the transmit
arbiter and flit packer of four CXL switch ports. The tile contains four
copies of the hardened partition ``arb_port`` and places the PHY team's
logical-PHY macro ``lphy_quad`` as a black box. You place one tile for every
four ports, between the crossbar on its north edge and the PHY column on its
south edge. The ports and registers are specified in the interface
specification, and the design, floorplan and clocking in the specification.

Hand-off views
--------------

``make views`` builds the views of both levels from the routed databases.
It writes them to ``build/arb_port/views/`` and ``build/arb_tile/views/``,
with the level's name in place of ``LEVEL`` below.

================ ========================== ===================================
view             file                       content
================ ========================== ===================================
GDS              ``LEVEL.gds``              the layout, with the layouts of
                                            its hardened blocks merged in
LEF              ``LEVEL.lef``              the abstract, with pins and
                                            obstructions
Liberty          ``LEVEL_ss.lib``,          boundary timing at SS, TT and FF,
                 ``LEVEL_tt.lib``,          each written with one corner
                 ``LEVEL_ff.lib``           loaded
netlist          ``LEVEL.v``                the final netlist, with scan
SPEF             ``LEVEL_max.spef``,        parasitics extracted from the
                 ``LEVEL_min.spef``         final layout, at maximum and
                                            minimum RC
SDC              ``LEVEL.func.sdc``,        the constraints of the functional
                 ``LEVEL.shift.sdc``        and scan shift modes
================ ========================== ===================================

The Liberty views are written from an SDC without driving cells on the clock
ports, because a driving cell would be counted into every arc. The tile's GDS
contains the four partitions, but not the layout of ``lphy_quad``, which you
merge from the PHY team's GDS at the macro's origin.

Macro views
-----------

The macro's views are written by the project to the PHY team's data sheet.
``scripts/gen_lphy_views.py`` generates the LEF, the Liberty and the stub in
``views/lphy_quad/``. The tile's power grid is built on the supply pins of
this LEF, so the PHY team's LEF must have the same ones: M6 segments 1.2 um
long and 0.544 um wide, centred on the 15 strap columns at x = 3 + 6 k um
(VSS for even k), in the rows that the script lists, with no M7 pin within
0.8 um of a column.

==================== ============================ ============================
view                 file                         use
==================== ============================ ============================
LEF                  ``lphy_quad.lef``            size, pins and obstructions
Liberty              ``lphy_quad_ss.lib``,        timing with the data sheet's
                     ``lphy_quad_tt.lib``,        figures
                     ``lphy_quad_ff.lib``
Verilog stub         ``lphy_quad.v``              ports only, for synthesis
behavioural model    ``tb/lphy_quad_model.sv``    simulation only
==================== ============================ ============================

The register files are the ASAP7 platform's ``fakeregfile_64x64`` and
``fakeregfile_32x46``, with their LEF and Liberty taken from the platform at
build time. Their simulation models are the project's own, in
``views/regfile/``, because the platform's are single-port. Note that the
platform's register files have no layout, so their places in the GDS are empty
cells. A real memory with the same pins and timing must replace them before
tape-out.

Partition budgets
-----------------

The budgets at the tile's ports and the port budgets of the partition are in
the budget document, with their derivation. The partition is timed with those
budgets at its own level, and the tile is also timed flat with both levels'
parasitics in all four placements.

Clocks and resets
-----------------

The three clocks are asynchronous to each other. Their periods are in the
interface specification, section Tile arb_tile.

=============== ============== ================================================
port            edge           requirement
=============== ============== ================================================
``core_clk``    north, spine   The tile budgets 28 ps of setup and 8 ps of
                centre         hold uncertainty on every clock. Your clock's
                               jitter at the port must fit within it.
``fab_clk``     north, next to The same uncertainty. It clocks only the
                the AHB pins   register slave and the bridge.
``lane_clk``    south          It goes only to the macro.
``core_rst_n``  north, spine   Asserted asynchronously at any phase and
                               released at any phase, because the tile
                               synchronizes the release.
``fab_rst_n``   north, spine   As ``core_rst_n``.
``lane_rst_n``  south          Goes straight to the macro's asynchronous reset
                               pin.
``scan_en``     north, spine   Held at 1 in scan shift, with every clock at
                               10 ns, and at 0 in functional mode.
=============== ============== ================================================

Every reset must be held low for the minimum in the interface specification,
section Resets. The resets may come in any order, alone or together, and the
table in that section says what each one does to the other domains. After a
core or lane reset every link of the tile goes down and comes up again by
itself.

Power
-----

The tile has one supply, VDD with VSS. Its grid ends in M8 and M9 straps over
the whole tile, and your grid lands on the M9 straps at the points from which
the tile's analysis is fed, which its sign-off configuration lists.

The tile's static IR-drop budget is 2.5% of the supply on each rail, from
those points to every cell and to the macro's pins. It is shared between the
levels, 0.8% inside each partition and 1.7% in the top. The drop of your grid
above the tile's pins is not part of it. The analysis counts 2.5 mW for each
``fakeregfile_64x64``, 1 mW for each ``fakeregfile_32x46`` and 60 mW for
``lphy_quad``. The power of the logic is given by the sign-off power check on
the workload run.

Crossbar obligations
--------------------

The crossbar must keep these rules, which are given in full in the interface
specification:

- Send the beats of a message consecutively on one channel, never interleaved
  with another message, with the descriptor on the first beat (section Message
  format).
- Make byte 0 of every header image equal to the fields of the descriptor, and
  send only image counts, classes and channel tags that the interface lists.
  The tile checks none of them.
- Send a message only when its channel's header and image credits allow it
  under the per-class reserve, and count the image credits rounded up to even
  (section Crossbar credits). The tile has no room for a message sent without
  credits.
- Take up to two credit returns in a cycle, each with its channel and class,
  and drop every outstanding credit while ``xb_ready`` is low. After a core
  reset the tile grants the full allotment again.
- Report receive credits on ``xb_rxcrd_*`` and never hold more for return
  than the accumulators take (section Receive credits).
- Keep any ordering rule between classes before the tile. The tile keeps the
  order of messages within a class only.
- Meet the input and output budgets of the crossbar ports in the budget
  document.

PHY team obligations
--------------------

The macro must behave as its data sheet in the interface specification,
section Macro lphy_quad, says, and as its views state:

- Meet the setup, hold and output figures at the ``clk`` pin, with the stated
  internal insertion behind the pin. The tile drives the pin early by that
  insertion and counts it only once. The data sheet gives one output figure,
  and the views use it as the earliest change as well. An output that can
  change sooner must be stated, because the early pin leaves little hold
  margin at the spine stations.
- Keep ``txp_ready`` high only while the buffer can take one more whole flit
  beyond every flit that may already have started. The partition sees a
  change of ``txp_ready`` two edges after the macro makes it, and beat 0 of a
  flit started then reaches the macro five edges later.
- Take every flit that starts with ``txp_ready`` high as eight consecutive
  beats, fill its FEC bytes, and drop a partial flit and every flit that
  arrives while the link is down.
- Hold ``link_up`` low for the stated minimum after ``port_en`` falls or the
  lane reset is asserted, and raise it no sooner than stated after
  ``port_en`` rises.
- Grant link-partner credits on ``lpp_crd_*`` with counts from 1 to 15, never
  more than the partner's outstanding limit, and only while the link is up.
  A grant made while the link is down is counted for the next link session.
- Keep the macro's power within the 60 mW of the analysis, with its supply
  pins on M6 along its south edge.
- Keep the size and pin edges of the LEF. The flit pins are on the north edge
  in port order, port 0 westmost, and the lane pins on the south edge.

What the tile does not do
-------------------------

- It adds no FEC, keeps no replay buffer and does no lane striping or link
  training. The macro does these.
- It has no receive path. It only returns the receive credits that the
  crossbar reports.
- It does not check or change image contents or descriptors.
- It does not resend messages lost when a link goes down. The messages in a
  flit that the macro drops at link-down, or that starts before the partition
  sees the link go down, are lost, and their credits have been returned.
- It keeps no order between classes.
- It has no ECC or parity on its queues and no memory self-test.
- It puts no buffer on the ``lane_*`` data outputs, which pass straight from
  the macro to the PHY column and are timed by the PHY team.
