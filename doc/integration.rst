Integration notes
=================

Bandama-ARB is delivered as the hardened tile ``arb_tile``, the transmit
arbiter and flit packer of four CXL switch ports. The tile contains four
copies of the hardened partition ``arb_port`` and places the PHY team's
logical-PHY macro ``lphy_quad`` as a black box. You place one tile for every
four ports, between the crossbar on its north edge and the PHY column on its
south edge. The ports and registers are specified in the interface
specification, and the design, floorplan and clocking in the specification.

The tile comes in two speed grades of the same function at ``LOOKAHEAD`` 5.
The base grade runs ``core_clk`` at 1.0625 GHz (941.176 ps) and the
1.125 GHz grade at 888.889 ps, both at SS (0.63 V, 100 C). The derivative at
``LOOKAHEAD`` 2 runs at the base grade's period. The grades share the
floorplan, pins, other clocks and port budgets. Figures in these notes that
come from layout and sign-off runs are those of the base grade, except in
the table below, which gives the grade's own from release 2.1's release run
(commit 2184c49).

========================================= ================== ==================
figure                                    base grade         1.125 GHz grade
========================================= ================== ==================
``core_clk`` period at SS                 941.176 ps         888.889 ps
partition setup at SS / hold at FF        +34.2 / +16.4 ps   +28.2 / +16.6 ps
tile setup at SS / hold at FF             +16.3 / +9.9 ps    +23.4 / +10.6 ps
flat setup at SS / hold at FF             +16.0 / +3.5 ps    +17.3 / +10.7 ps
macro's pins, worst slack                 +49.0 ps           +38.9 ps
power_mw, partition / tile                48.2 / 260.1       50.3 / 269.0
register files in the drop analysis       2.5 / 1.0 mW       2.65 / 1.06 mW
summed static drop, VDD / VSS             1.21 / 1.38%       1.17 / 1.35%
SLVT, whole tile                          7.0%               9.9%
========================================= ================== ==================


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

The command builds one configuration. For the derivative at ``LOOKAHEAD``
2, ``make la2-handoff`` writes the same files into ``build/la2/handoff/``,
and for the 1.125 GHz grade ``make fast-handoff`` writes them into
``build/fast/handoff/``. The views of release 1.2 are built from that release
(commit 4461336).

The flow's constraints read the core period from the configuration, through
the variable ``CORE_PERIOD_NS``. The hand-off writes the configuration's
period into its copy of each constraint file, so the delivered SDC of every
grade has its core period written in and reads without the flow's
environment.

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
``LEVEL.shift.sdc``        modes, with the grade's core period written in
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
and VDD and VSS as M9 shapes under the pads of the bump array and of the
macro's field (section Power), where the tile's drop analysis is fed. Every layer from M1 to M9 is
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

Pins
----

Every signal pin of the tile is on its north or south edge. The crossbar
ports stand straight above their partitions' own pins, and the register
slave, clock, reset and scan ports along the spine's north edge. The lane
ports stand straight below the macro's own pins, with the layer and width of
those pins. The table is read from the routed tile of release 1.0's release
run (``build/arb_tile/7_eco.def``, whose commit the release history gives in
section Release 1.0). Positions are the pin centres, in um from the tile's
west edge.

================= ======= ===== ========== ==================== ==============
pins              count   edge  layer      x (um)               direction
================= ======= ===== ========== ==================== ==============
``xb0_*``         332     north M5         10.572 to 123.468    315 in, 17 out
``xb1_*``         332     north M5         141.036 to 253.932   315 in, 17 out
``scan_in``       10      north M5         256.668 to 257.532   in
``scan_en``       1       north M5         304.668              in
``scan_out``      10      north M5         306.780 to 307.836   out
``core_rst_n``    1       north M5         306.972              in
``fab_rst_n``     1       north M5         307.068              in
``core_clk``      1       north M5         309.852              in
``fab_clk``       1       north M5         311.868              in
``ahb_*``         86      north M5         311.964 to 320.124   52 in, 34 out
``xb2_*``         332     north M5         365.772 to 478.668   315 in, 17 out
``xb3_*``         332     north M5         496.236 to 609.132   315 in, 17 out
``lane_data``     757     south M5         262.572 to 357.132   out
``lane_data``     267     south M7         262.672 to 357.136   out
``lane_clk``      1       south M7         309.904              in
``lane_rst_n``    1       south M7         310.288              in
================= ======= ===== ========== ==================== ==============

That is 2,465 signal pins. The crossbar pins and ``core_clk`` are 0.024 um
wide and reach 0.3 um into the tile, and the other north pins 0.084 um.
The lane pins on M5 are 0.024 by 0.192 um and those on M7 0.032 by
0.256 um, at the die's south edge. ``core_clk`` is at the spine's centre.
The order of the bits within a group is the pin placer's, so take each pin's
place from the abstract and not from this table.

Layers and blockages
--------------------

The tile uses every layer from M1 to M9. You route nothing across it and
place nothing inside it, because its abstract obstructs every layer over the
whole outline (section Hand-off views). Your wires meet its signal pins at
the north and south edges, and your grid meets its M9 straps (section
Power).

Inside the outline the layers are shared between the levels as follows.

=================== ==========================================================
region              use
=================== ==========================================================
partitions          M1 to M5 belong to the partition, and its abstract
                    obstructs them. The top routes across it on M6
                    (east-west) and M7 (north-south) only, beside its own M6
                    and M7 straps, and reaches the partition's pins on M4 and
                    M5 at the partition's edges.
macro               M1 to M6 are blocked to the top's signals except in bands
                    0.456 um deep along its north and south edges, where its
                    pins are reached. The top's signals cross it on M7. The
                    grid over it has M7 straps in the macro's 15 strap
                    columns and M8 straps 2.0 um wide and 1.04 um apart.
macro halo          A placement blockage keeps cells 5 um clear of the macro.
spine, north strip  The top's cells, with signals on M2 to M7 and M1 for pin
                    access.
channels, margins   No cells. The scan wires between partitions and the wires
                    that climb to M6 run here.
whole tile          M8 and M9 carry supply only.
=================== ==========================================================

The routed tile of the release run keeps to these rules. Over a partition
the top's M4 and M5 shapes are pin access and reach at most 0.033 um past
the partition's edge. About 316 nets cross each inner partition on M6,
most of them the spine-side buses of the outer partitions. Over the macro,
the top's M5 and M6 shapes reach at most 0.282 um in from its north or
south edge, and only the four ``link_up`` wires run across it, on M7. The
router puts no signal wire on M8 or M9 (the ECO stage's route summary in
``build/arb_tile/logs/7_eco.log``). The tile's floorplan check holds the
same rules on every build (Tile floorplan, section Floorplan check).

Clocks
------

The three clocks are asynchronous to each other. They enter at the pins
that the section Pins gives.

=============== ============= ==============================================
clock           period        reaches
=============== ============= ==============================================
``core_clk``    941.176 ps,   the partitions' clock pins, the spine's
                888.889 ps in registers and the macro's ``clk`` pin
                the 1.125 GHz
                grade
``fab_clk``     2.5 ns        the register slave and the fabric side of the
                              register bridge
``lane_clk``    1.0 ns        the macro's ``lane_clk`` pin only, through a
                              stub of 0.27 um with no tree
=============== ============= ==============================================

The tile budgets 28 ps of setup and 8 ps of hold uncertainty on every
clock, and your clock's jitter at the port must fit within it.

``core_clk`` runs along the north strip to each partition's clock pin and
down the spine to the stations and the macro. The tree drives each
partition's pin early by the partition's own insertion, and the macro's
``clk`` pin early by the 160 ps of insertion behind it, so that the
registers of both levels and the macro's internal clock line up. The flow
stops when the macro's lead at SS is more than 30 ps off 160 ps. At FF the
tree is faster and the lead is only reported. The figures below are printed
by the clock tree stage of the release run, before routing
(``build/arb_tile/logs/5_cts.log``). The log gives each partition pin's
arrival and its lead over the mean register arrival, and their sum, the same
for all four, is the mean arrival. The macro's pin arrival is that mean less
the macro's lead.

=============================================== ============ ============
figure                                          SS           FF
=============================================== ============ ============
mean arrival at the top's registers             599.6 ps     328.4 ps
arrival at the partitions' clock pins           296.8 to     163.6 to
                                                305.3 ps     169.7 ps
partitions' registers from the top's mean       -7.5 to      -4.0 to
                                                +2.0 ps      +2.0 ps
arrival at the macro's ``clk`` pin              434.5 ps     241.3 ps
the macro pin's lead over the mean arrival      165.1 ps     87.1 ps
=============================================== ============ ============

The port budgets count from the mean register arrival (section Hand-off
views). Balance your tree so that the crossbar's registers are clocked at
that arrival, about 600 ps at SS after the edge at the ``core_clk`` pin,
and not at the pin.

``fab_clk`` has a small tree of its own, with 97 sinks. In the routed
tile's timing reports of the release run
(``build/arb_tile/reports/eco_setup_ss.rpt`` and ``eco_hold_ff.rpt``) the
register nearest its mean arrival, from which the AHB budgets count, is
clocked 92.4 ps after the pin at SS and 41.4 ps at FF.
``lane_clk`` meets no cell of the tile, so it has no insertion of its own.

Resets
------

=============== ==============================================================
reset           requirement
=============== ==============================================================
``core_rst_n``  Asserted asynchronously and released at any phase, because
                the tile releases it through a synchronizer on ``core_clk``.
``fab_rst_n``   As ``core_rst_n``, with the synchronizer on ``fab_clk``.
``lane_rst_n``  Goes straight to the macro's asynchronous reset pin, and the
                macro synchronizes it on its lane side.
=============== ==============================================================

Every reset must be held low for at least 40 ns, which covers 42
``core_clk`` cycles (45 in the 1.125 GHz grade), 16 ``fab_clk`` and 40
``lane_clk`` cycles (the interface specification, section Resets). The
resets may come in any order, alone or together, and the table in that
section says what each one does to the other domains. The tile bounds the
path from ``core_rst_n`` and ``fab_rst_n`` to their synchronizers to one
``core_clk`` period, and from ``lane_rst_n`` to the macro's pin to one
``lane_clk`` period.

After ``core_rst_n`` rises, the partitions leave reset at the second
``core_clk`` edge, ``xbp_ready`` rises at the third, so the first beat can be
accepted at the fourth, and the macro's ``port_en`` rises at the 18th. After
a core or lane reset every link of the tile goes down and comes up again by
itself.

Partition budgets
-----------------

The budgets at the tile's ports and the port budgets of the partition are in
the budget document, with their derivation. The partition is timed with those
budgets at its own level, and the tile is also timed flat with both levels'
parasitics in all four placements.

Scan chains
-----------

The tile has ten scan chains, each on one clock. Every flop of both levels
is a scan flop except the first stages of the synchronizers and the reset
synchronizers. The spare flops are scan flops on no chain (section Spare
cells). Every scan flop has only an inverting output, so a chain inverts the
shifted data when it holds an odd number of flops.

======= =========== ======================================= ====== =======
chain   shift clock path                                    flops  inverts
======= =========== ======================================= ====== =======
0       core_clk    ``scan_in[0]`` through ``u_port0`` to   1,576  no
                    ``u_port3`` in turn to ``scan_out[0]``
1 to 7  core_clk    as chain 0, with its own index          1,580  no
8       core_clk    the top's own ``core_clk`` flops        1,791  yes
9       fab_clk     the top's own ``fab_clk`` flops         93     yes
======= =========== ======================================= ====== =======

The lengths come from the flow's logs of the release run. Each partition
stitches eight chains of 394 flops (chain 0) and 395 flops (chains 1 to 7)
after its first placement, 3,159 flops in all
(``build/arb_port/logs/4_place.log``). The partitions' chains are joined in
the RTL, so each top chain 0 to 7 holds four partition segments of its index.
The tile traces chains 8 and 9 after placement, routing and the ECO
(``build/arb_tile/logs/7_eco.log``). That makes 14,520 scan flops.

To shift, hold ``scan_en`` at 1 and run every clock at 10 ns. ``scan_en``
also opens the test enable of every clock gate, so gated registers shift
too. Hold it at 0 in functional mode. The shift-mode constraints
(``constraints/arb_tile.shift.sdc``) give the ports these budgets.

======================================== ====================================
ports                                    shift-mode budget
======================================== ====================================
``scan_in[8:0]``, ``scan_out[8:0]``      0 to 420 ps in and 0 to 400 ps out,
                                         from the mean arrival of
                                         ``core_clk``
``scan_in[9]``, ``scan_out[9]``          0 to 1,250 ps each way, from the
                                         mean arrival of ``fab_clk``
crossbar and AHB ports                   their functional budgets against
                                         the 10 ns clocks
``lane_data``                            0 to 500 ps out on ``lane_clk``
clock-domain crossings                   the functional bound of one core
                                         period, 941.176 ps or 888.889 ps
======================================== ====================================

Every input is driven by a BUFx4 and every output loads 10 fF, with 28 ps
of setup and 8 ps of hold uncertainty. The constraints hold ``scan_en`` at
1, so its own switching is not timed.

Spare cells
-----------

Both levels carry groups of spare cells, so that a later fix of the function
can be made as a metal-only ECO that keeps the base layers as they are. Each
group holds eleven cells of the R flavour, named ``spare_NN_FUNCTION``
(``spare_07_xor2``), with every input on the group's own tie net
``spare_NN_low`` and every output open.

=================== ============ ==============================================
function            cell         note
=================== ============ ==============================================
``flop``            SDFHx1       scan flop with only a QN output, on a clock
``nand2_0``,        NAND2x1
``nand2_1``
``nor2_0``,         NOR2x1
``nor2_1``
``inv``             INVx1
``buf``             BUFx2
``xor2``            XOR2x1
``aoi22``           AOI22x1
``oai22``           OAI22x1
``tie``             TIELOx1      drives ``spare_NN_low``
=================== ============ ==============================================

============ ====== =========================================================
level        groups flops
============ ====== =========================================================
``arb_port`` 20     all on ``core_clk``
``arb_tile`` 8      6 on ``core_clk``, and 2 on ``fab_clk``, in the two
                    groups nearest the AHB-Lite slave
============ ====== =========================================================

The floorplan documents give the places of the groups and the farthest
distance from any cell to a spare of each function. The gates, the tie nets
and the flops are kept (dont_touch), so that no repair changes them. The
flops are sinks of their clock tree, so one taken into use shifts no
insertion delay. A fix inside ``arb_port`` changes all four copies, because
the tile places one layout four times.

To use a spare:

1. Lift dont_touch on each spare that you use and on the tie net
   ``spare_NN_low`` of its group. Every session of the tile's flow keeps the
   tie nets as it keeps the spares, and the database refuses to disconnect a
   pin from a kept net.
2. Disconnect the inputs that you use from the tie net. Inputs that you
   leave unused stay on it.
3. Connect the spare to the nets of the fix.
4. Set dont_touch again on the tie nets and the spares.
5. Route the changed nets, the tie nets among them, with every other net
   held as special wiring, and splice their wiring into the database. The
   router otherwise moves the wires of neighbouring nets and clock trunks to
   make room, whatever their type. The base layers stay as they are.

Release 2.2 does exactly this in a scripted stage after ``7_eco``
(``make eco-ro-write-tile``, and ``la2-`` and ``fast-`` for the other
configurations). The stage reads one change file (eco/ro_write/change.txt),
which names each gate by its new net, its function and its input nets. An
input is a port's buffered net (``port:ahb_haddr[3]``) or a net that the
change itself makes (``net:NAME``), so the file holds in every
configuration's netlist. The stage picks the nearest unused spare of each
function, from the groups nearest the AHB-Lite slave first, and stops before
it writes a database if a cell would be added, removed, resized or moved. It
writes the ECO's netlist, DEF, database and GDS (``8_ro_write``), a change
list (the spares used, the nets made and broken, and the layers whose shapes
changed) and the clock arrival at the partitions' and the macro's clock pins
before and after the edit.

A spare flop that you use must join a chain of its own clock. Take its SI
from the QN output of the chain's previous flop, and drive the SI of the
next flop from its QN. SDFHx1 has only QN, so the chain inverts there as it
does at every other link, and adding one flop changes whether the whole
chain inverts (section Scan chains). Connect its SE to the nearest leaf of
the ``scan_en`` tree. The scan shift simulation and the chains part of the
partition's floorplan check then trace it, because they leave out
``spare_*`` only among the flops that must be on a chain.

The spare part of the floorplan check takes the spares that an ECO used
from its change list (``--spare-used``). It checks each of them as
connected, with every input driven and its output loaded, holds the rest to
the rules of an unused spare, and measures the distance bound over the
unused ones.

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
  362.888 um, y below 29.27 um). There the macro's field, which the PHY
  team must provide (section PHY team obligations), gives one pad of each
  rail on every M9 strap over the macro, at y = 12.27 um.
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
``lphy_quad``. In the 1.125 GHz grade the register files run faster, and the
analysis counts 2.65 and 1.06 mW for them. The power of the logic is given by
the sign-off power check on the workload run.

Crossbar obligations
--------------------

The crossbar must keep these rules, which are given in full in the interface
specification:

- Send the beats of a message on one channel, with the descriptor on the
  first beat. ``xb_valid`` may be low between the beats of a message, but no
  beat of another message comes between them (section Message format).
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
  than the accumulators take. Keep one receive-credit account with the link
  partner over link sessions: report every credit that is freed, across a
  link-down too, and count the credits of a flit that the macro drops as
  lost (section Receive credits).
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
- Raise ``link_up`` no sooner than stated after ``port_en`` rises. Once it
  is raised, keep it high for the stated minimum, even if ``port_en`` falls
  or the lane reset is asserted sooner, and then hold it low for the stated
  minimum.
- Grant link-partner credits on ``lpp_crd_*`` with counts from 1 to 15, never
  more than the partner's outstanding limit, and only while the link is up.
  A grant made while the link is down is counted for the next link session.
- Keep the macro's power within the 60 mW of the analysis, with its supply
  pins on M6 where the section Macro views places them.
- Feed the macro's area from a bump field of its own, with the pads that the
  tile's drop analysis assumes. No figure of the PHY team gives them, so
  they are the tile's assumption, and a field that differs must be stated so
  that the analysis can be run again on it. Each pad is 12.8 um square and
  centred at y = 12.27 um in the tile's coordinates, over one M9 strap of its
  net.

  ====== ====== ======================================
  rail   pads   x of the pad centres (um)
  ====== ====== ======================================
  VDD    13     265.3 to 351.7, every 7.2
  VSS    13     268.9 to 355.3, every 7.2
  ====== ====== ======================================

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

Exit criteria
-------------

These figures come from the project's own checks on the routed tile of the
release run. Sign-off does not measure them.

Macro pins
~~~~~~~~~~

``make own-macro-pins`` times every pin group of the macro against the data
sheet at SS and FF: setup 110 ps and hold 25 ps at the inputs, outputs valid
230 ps after the ``clk`` pin at the latest and 0 ps at the earliest (FF), and
an internal insertion of 160 ps, which the clock pin's arrival holds. The
clock uncertainty is the constraints' 28 ps for setup and 8 ps for hold. The
table gives the worst slack over the four copies of each group, in ps.

=================== ========= ========= ========= ========= =================
group               SS setup  SS hold   FF setup  FF hold   data sheet
=================== ========= ========= ========= ========= =================
``port_en``         290.1     274.4     526.9     116.3     setup 110, hold 25
``txN_valid``       339.7     210.1     547.8     86.5      setup 110, hold 25
``txN_sof``         497.9     212.2     654.2     90.8      setup 110, hold 25
``txN_data``        434.2     220.5     622.1     94.3      setup 110, hold 25
``txN_ready``       427.0     328.5     570.2     41.0      valid 230 / 0
``lpN_crd_valid``   435.0     319.3     574.4     33.0      valid 230 / 0
``lpN_crd_class``   422.0     300.9     564.8     34.4      valid 230 / 0
``lpN_crd_count``   418.0     321.9     566.6     44.0      valid 230 / 0
``link_up``         696.6     untimed   700.3     untimed   valid 230
``lane_data``       239.3     224.4     240.8     223.1     valid 230
=================== ========= ========= ========= ========= =================

The worst is 33.0 ps, at FF hold on ``lp2_crd_valid``. ``link_up`` enters a
synchronizer, whose hold the constraints leave out. The clock tree drives
the macro's ``clk`` pin 165.1 ps ahead of the mean register arrival at SS
and 87.1 ps at FF (the clock-tree stage's log), against the internal
insertion of 160 ps.

Halo and blockage over the macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-tile-floorplan`` reports:

::

    halo        PASS 373223 standard cells, 0 in the halo 256.888 to 362.888 x 0.000 to 29.270 um
    over-macro  PASS 409719 shapes of 14599 routed nets read, 0 below M7 over the macro,
                2541 pin-access shapes of the macro's nets within its 0.456 um pin bands

The whole floorplan check is described in the tile floorplan document,
section Floorplan check.

Flat timing
~~~~~~~~~~~

``make own-flat-timing`` times the tile flat, with the four placements of
the partition's routed netlist and SPEF and the macro in place, one corner
at a time, in the functional mode. No endpoint fails. The worst paths of
each placement and of the top are:

========= ============================================== ======== =====================================================
corner    check                                          slack    path
========= ============================================== ======== =====================================================
SS        setup, every partition copy                    13.0 ps  ``u_queue_mem.free_cell[8]`` to itself, inside each copy
SS        setup, top                                     19.9 ps  ``u_port1`` ``sts_stall`` to ``u_regs.stall[63]``
SS        hold, ``u_port1``                              26.1 ps  ``xb1_data[82]`` to ``u_ingress.beat_data[82]``
FF        hold, ``u_port2``                              14.0 ps  ``xb2_data[168]`` to ``u_ingress.beat_data[168]``
FF        hold, ``u_port1`` and ``u_port3``              16.4 ps  ``free_cell[8]`` to the scan input of ``beat_data[181]``
FF        hold, top                                      11.9 ps  ``u_bridge.core_rdata[7]`` to the scan input of ``core_rdata[10]``
FF        setup, worst                                   217.8 ps ``u_lphy/lane_data[0]`` to the port ``lane_data[0]``
========= ============================================== ======== =====================================================

Inside a copy the flat setup slack is 13.0 ps against the partition's own
21.0 ps, because the flow's extraction of the top carries about 3% more
capacitance than sign-off's. The paths into the partitions from the
crossbar ports hold at 14.0 ps or more.

What was not checked
--------------------

- The macro's layout. ``lphy_quad`` is an empty cell in the tile's GDS, so
  the layout checks saw only the abstract that the project wrote to the
  data sheet.
- The register files' layouts, which the platform lacks (section Macro
  views).
- The macro's and the register files' timing at SS and FF. Their views hold
  one set of figures for every corner, so the constraints give them twice
  the cell derate. The macro's earliest output change is taken as 0 ps,
  because the data sheet gives none.
- Electromigration. The kit gives no current-density limits, so the strap
  and via currents of the grid are recorded only (Tile floorplan, section
  Sizing).
- Antenna rules. The kit has none.
- Parasitics at SS and FF. The platform's extraction rules have a single
  corner, so one SPEF serves every corner.
- The ``lane_*`` paths beyond the macro's pins. Sign-off lists these ports
  as meeting only the macro, and the tile's constraints leave only half a
  lane period outside the ``lane_data`` ports.
- The switching of ``scan_en`` and any capture at speed. Both modes hold
  ``scan_en`` constant, and no capture mode is constrained.
- Your grid above the tile's M9 pins, and the bump array and pads that the
  drop analysis assumes.

The state of each level's sign-off is in the README, section What is closed
and what is open.
