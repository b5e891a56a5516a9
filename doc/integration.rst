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

``make handoff`` collects the views of the tile and of the partition inside
it into ``build/handoff/``. It takes them from the last stage of each level,
the one from which the level's GDS is merged, and writes the tile's abstract,
netlist and timing views on the way. It then reads every view back
and writes ``NOTES.rst``, which holds this section, the size and SHA-256 of
every file and the lines that the read-back printed. The folder is built, not
kept under version control, so take it from the run of the release that you
integrate.

Each level has a folder of its own, ``arb_tile/`` and ``arb_port/``, with the
level's name in place of ``LEVEL`` below.

========================== ===================================================
file                       content
========================== ===================================================
``LEVEL.gds``              the layout, with the cells' layouts merged in
``LEVEL.lef``              the abstract: size, signal pins, supply pins and an
                           obstruction over every layer that the level uses
``LEVEL_ss.lib``,          boundary timing in functional mode at SS, TT and
``LEVEL_tt.lib``,          FF
``LEVEL_ff.lib``
``LEVEL.v``                the final netlist, with scan, tap, fill and decap
                           cells
``LEVEL.spef``             the parasitics of the routed level
``LEVEL.func.sdc``,        the constraints of the functional and scan shift
``LEVEL.shift.sdc``        modes
========================== ===================================================

The other folders hold the views of the blocks inside the partition and the
tile.

=================================== ==========================================
file                                content
=================================== ==========================================
``arb_port/arb_port_budgets.csv``   the partition's port budgets by mode
``lphy_quad/lphy_quad.lef``         the macro's abstract
``lphy_quad/lphy_quad_ss.lib``,     the macro's timing at SS, TT and FF
``lphy_quad/lphy_quad_tt.lib``,
``lphy_quad/lphy_quad_ff.lib``
``lphy_quad/lphy_quad.v``           the macro's stub, ports only
``regfile/fakeregfile_64x64.v``,    two-port simulation models of the
``regfile/fakeregfile_32x46.v``     register files
=================================== ==========================================

The tile's GDS contains its own routing, the standard cells and the four
copies of ``arb_port``, taken from the partition's GDS. ``lphy_quad`` is an
empty cell of that name at the macro's place, and you merge the PHY team's
layout into it. The register files ``fakeregfile_64x64`` and
``fakeregfile_32x46`` are empty cells in both GDS files, because the platform
has no layout of them. Their LEF and Liberty are the platform's own
(``lef/`` and ``lib/NLDM/`` of the ASAP7 platform), and are not copied.

The tile's LEF has its signal pins on M5 and M7 at the north and south edges,
and VDD and VSS on the whole M9 straps, where your grid lands. The feed points
of the tile's drop analysis lie on these straps. Every layer from M1 to M9 is
obstructed over the whole tile, so you route nothing across it. The
partition's LEF has its supply pins as short M5 shapes at the feed points of
its own drop analysis, where the tile's grid lands.

Both levels' Liberty files are written from the functional constraints
without their ``set_driving_cell`` lines, each corner in a session of its
own, because a driving cell is counted into every arc and a second corner in
the session gives the fast view the slow delays. The tile's model leaves out
the path exceptions given with ``-through`` or ``-to``, such as the bounds on
the scan chains through the partitions and on the clock-domain crossings, so
it can be tighter on such paths than the tile's own timing.

The platform's extraction rules have a single corner, so each level has one
SPEF, which serves SS, TT and FF alike. The tile's SPEF holds the top's nets
only. For flat timing, read the partition's SPEF for each of its four
instances (``read_spef -path u_port0`` to ``u_port3``).

The constraints source the sign-off helper ``/opt/signoff/sdc.tcl``, which
gives ``at_mean_arrival``. With ``::clock_tree_built`` set to 1 every port
delay counts from the mean clock arrival at the level's registers. You need
that helper, or a procedure of the same name, to read them.

``arb_port_budgets.csv`` is read from the partition's two SDC files, which
are the constraints that the partition is closed against. It has a row for
each port pattern in each mode, with delays in ps from the mean arrival of
``core_clk``, loads in fF, the driving cell and the output transition limit.
The budget document derives the figures.

Every view is read back in a fresh session of the tool that uses it, and
``make handoff`` fails when one does not load. A session fails on an error,
and also on any warning except three that every clean reading shows: the
platform's timing groups on output pins, tap, fill and decap cells without
Liberty, and the tile's bound on the macro's asynchronous ``lane_rst_n`` pin,
which has no timing check to end on.

==================== ==================== ====================================
views                tool                 check
==================== ==================== ====================================
netlist, SPEF and    OpenROAD, once for   the netlist links on the cells' and
SDC of each level    each mode            blocks' LEF and SS Liberty, every
                                          driver with a load has parasitics,
                                          and the constraints name nothing
                                          that is missing
LEF and Liberty of   OpenROAD             the LEF macro is a block with
each level and of                         supply pins, each corner's Liberty
``lphy_quad``                             has exactly its signal pins, and
                                          one instance links
``lphy_quad.v``      OpenROAD             the stub links with exactly the LEF
                                          pins
GDS of each level    KLayout              one top cell of the level's name,
                                          with shapes, the LEF's size, and no
                                          empty cell but the black boxes
register-file        Verilator            lint with every warning
models
budget table         the table's script   every budget line of the SDC is
                                          read
==================== ==================== ====================================

``make handoff-fails`` shows that the read-back rejects damaged views: a LEF
pin that the Liberty lacks, a net missing from the SPEF or one that only the
SPEF has, a missing port in the constraints, a GDS under another top or with
an empty cell that is no black box, a stub without a port, a model that does
not compile and a budget line that the table cannot read.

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

The tile has one supply, VDD with VSS. Its grid ends in M9 straps, 2.0 um
wide and 7.2 um apart on each rail, over the whole tile, which are its
supply pins. Your package and grid must feed them from a regular bump array
and the macro's own bump field, as the tile's analysis assumes:

- The array's bumps stand 32.4 um apart along a row, in four rows 28.62 um
  apart, VDD and VSS in turn along each row and from row to row. In the
  tile's coordinates the columns start at x = 18.252 um (19 columns) and the
  rows lie at y = 14.31, 42.93, 71.55 and 100.17 um. The first bump of the
  lowest row is VDD.
- No array bump stands over the macro and its 5 um halo (x = 256.888 to
  362.888 um, y below 29.27 um). There the macro's field gives one pad of
  each rail on every M9 strap over the macro, at y = 12.27 um.
- Each pad is 12.8 um square and joins every M9 strap of its net whose
  centre lies under it.

The sign-off configuration lists the resulting feed points
(``signoff/arb_tile.sources.toml``), and the floorplan document derives the
array and the grid (Tile floorplan, sections Feed points and Sizing). A
sparser array raises the drop at the partitions' landings first.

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
  insertion and counts it only once. The data sheet gives only the latest
  output change, 230 ps after the pin. The FF view takes 0 ps as the
  earliest for the outputs on ``clk``, and the tile's hold repair delays the
  40 paths into the spine stations to meet it. The lane outputs keep 230 ps
  in every view, so a lane output that can change sooner must be stated.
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
