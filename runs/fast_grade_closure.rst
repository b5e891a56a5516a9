1.125 GHz grade: margin work
============================

The grade's first pass met every figure with release 2.0's scripts
(runs/fast_grade_first_pass.rst). It left margin in two places, and each
was tried as a setting of the grade alone. The partition's hold buffers
behind ``u_queue_mem.free_cell[9]`` were moved onto the branch that needs
them, and the tile's counter paths were given SLVT cells. Each was judged
at the clock tree and after routing, by the flow's figures and then by
sign-off's timing alone (``signoff run --only timing``) on the routed
level. Only the tile's step was kept. The grade's whole sign-off with the
kept step is at the end of this record.

Every run below started from the grade's first-pass layout at commit
4a64755, whose partition a rebuild reproduced byte for byte.

Hold buffers on the partition's free list
-----------------------------------------

The three worst partition paths (+28.2 to +43.6 ps) start at
``u_queue_mem.free_cell[9]`` and carry two hold buffers, ``hold6634`` and
``hold6635``, right behind the register. Their net goes on through an
inverter (``rebuffer1682``) to the logic of the free list and to
``waddr_in[3]`` of the mem queue's four data register files. Those inputs
ask 50 ps of hold by the register files' Liberty, and they are the
endpoint that the buffers serve::

    u_queue_mem.free_cell[9]$_SDFF_PP0_/QN   167.9
    hold6634/Y (BUFx4_ASAP7_75t_R)           191.6
    hold6635/Y (BUFx2_ASAP7_75t_R)           205.8
    rebuffer1682/Y (INVx4_ASAP7_75t_R)       216.6
    u_queue_mem.u_data3.u_macro/waddr_in[3]  231.3   library hold time 50.00, slack +22.8 ps (FF, flow)

The hold repair walks the failing path from its start and pads the first
net whose load misses hold, so the padding went in front of every fanout,
the setup paths of the free list among them.

The trial step (commit 8f27778) ran in the clock-tree stage between the
setup and the hold repair. It took every register-file input under the
20 ps hold margin whose net also drives logic, moved those inputs onto a
buffer of their own (``insert_buffer -load_pins``), and added buffers on
that branch until it met the margin, leaving the hold repair the rest.
The first run took every such net. The second took only nets whose logic
loads lay within 150 ps of failing setup, to move fewer cells.

=============================== ============ ============ ============
figure                          first pass   trial 1      trial 2
=============================== ============ ============ ============
nets split                      -            44           21
branch buffers                  -            58           27
hold buffers after the tree     1,023        973          1,005
hold buffers after routing      1,385        1,254        1,294
clock tree, setup (flow)        +26.9 ps     +26.9 ps     +26.9 ps
routed, setup (flow)            +16.5 ps     +7.5 ps      +14.1 ps
``free_cell[7]``, sign-off      +28.2 ps     +101.8 ps    +119.9 ps
``free_cell[6]``, sign-off      +43.6 ps     +50.6 ps     +94.6 ps
partition setup, SS, sign-off   +28.2 ps     +18.3 ps     +25.5 ps
partition hold, FF, sign-off    +16.6 ps     +17.1 ps     +16.5 ps
least register-file hold, FF    +20.9 ps     +20.7 ps     +20.3 ps
=============================== ============ ============ ============

The step did what it was for. The free list's paths lost their padding and
rose by 50 to 90 ps, and the register files still meet hold by the margin.
The partition's worst setup did not gain, though. With the free list out of
the way the worst paths are the slot arbiter's and the lookahead's, 770 to
790 ps of cells through 20 to 23 cells, and these moved with the layout.
They were at +44.4 ps in the first pass, at +18.3 ps in trial 1
(``u_slot_arbiter.drop_wait`` to ``open_cells[28]``, launched 38 ps later
than captured) and at +25.5 ps in trial 2
(``u_lookahead.g_channel[2].u_window.g_entry[0].stored_record[2]`` to
``rank[3]``). Each split buffer moves the cells around it at the detailed
placement after the tree, and the repair after global routing then starts
from another layout. The free list was the worst group of one layout, not
the block's limit.

Setup at the level fell in both trials, so the step was taken out again
(commit e45d8ea) and the grade keeps release 2.0's partition flow.

Threshold on the tile's counter paths
-------------------------------------

The tile's worst paths leave a partition's ``sts_flit``, ``sts_filled`` or
``sts_stall`` 547 to 653 ps after its clock pin and run through the carry
chain of a 32-bit counter of ``tile_regs`` (an OR chain of 13 to 15
cells). In the first pass 5 of the 15 cells on the worst path were LVT.

The step gives each RVT or LVT combinational cell on every path into
``u_regs`` that is within 45 ps of failing setup at SS its SLVT twin
(``replace_cell``), and repeats while a swap leaves such a path. Flops,
clock gates and cells kept from repair stay as they are.

Trial 1 ran the step in the clock-tree stage, ahead of the hold repair. It
swapped 112 cells, and the tile's figures at global route rose from
+15.5 to +22.4 ps. The repair at global route then sized most of them back:
of the seven RVT or LVT cells on the final worst path, six had been SLVT
after the tree and were LVT again after global route. The tile ended at
+16.9 ps setup against +17.4 ps, with hold at FF unchanged at +10.6 ps.

That showed the cause, so trial 2 ran the same step in the ECO stage on the
routed tile, after the last repair, as a setting of the grade
(flow/arb_tile/fast.tcl, read through ``TILE_STAGE_SETTINGS``; commit
dd64440). A swap keeps the cell's footprint and pins, and the ECO reroutes
the nets of every resized cell.

=============================== ============ ============ ============
figure                          first pass   trial 1      trial 2
=============================== ============ ============ ============
cells swapped                   -            112          145
global route, setup (flow)      +15.5 ps     +22.4 ps     +15.5 ps
ECO, setup before, flow         +6.8 ps      +10.1 ps     +6.8 ps
ECO, setup after, flow          +15.1 ps     +15.1 ps     +29.4 ps
tile setup, SS, sign-off        +17.4 ps     +16.9 ps     +23.4 ps
tile hold, FF, sign-off         +10.6 ps     +10.6 ps     +10.6 ps
SLVT, tile's own cells          3.1%         -            4.4% (step)
=============================== ============ ============ ============

With trial 2 the counter paths start at +33.8 ps and the tile's worst paths
are the crossbar's valid inputs into a partition (``xb1_valid`` to
``u_port1``, +23.4 ps), three RVT cells and two hold buffers that the
partition's input hold asks for. The ECO needed no setup repair after the
swap, and its hold repair had nothing to do. Trial 2 was kept.

On trial 1's partition of the free-list step the same tile step ended at
+28.9 ps setup and +11.7 ps hold, on a partition whose worst setup was
+18.3 ps, so that combination was not taken either.

The least SS setup at ``port_en``
---------------------------------

In the first pass the least SS setup at the macro's pins fell from +351.7
to +213.9 ps (``port_en``), 137.8 ps for a period 52.3 ps shorter. The
path runs from the core reset synchronizer (``u_core_reset.rst_sync_n``)
through the reset's buffer tree to ``u_lphy/port_en[0]``. Sign-off's path
report at SS gives the difference term by term (ps):

======================================= ========= ========= =========
term                                    base      grade     change
======================================= ========= ========= =========
period                                  941.2     888.9     -52.3
macro's clock pin (capture)             349.0     314.5     -34.5
clock reconvergence pessimism           39.6      31.1      -8.5
synchronizer's clock pin (launch)       569.4     508.7     +60.7
data path, clock-to-output included     270.7     373.9     -103.2
slack                                   351.6     213.8     -137.8
======================================= ========= ========= =========

The clock tree gives back 17.7 ps, since the launch moved earlier by more
than the capture. The loss is in the data path, 103.2 ps longer. In the
base it ran through six cells behind the synchronizer, three of them SLVT,
and in the grade through eight, again three SLVT. Behind the reset's first
inverter the grade's path has three buffers (``rebuffer157``,
``rebuffer2412``, ``rebuffer2288``), an ``INVx1`` and an ``AND2x2``, of 43
to 57 ps each, where the base had two buffers and a ``NOR2x1``. The path has over 200 ps of slack
in either layout, so neither synthesis nor repair works on it, and its
delay follows the buffering of the reset's fan-out, which each layout
builds anew. The figure is the margin of a path that no step aims at, not
a trend with the period.

Whole sign-off with the kept step
---------------------------------

``make signoff-fast SIGNOFF_RECORD=1`` built the grade again in build/fast
with the tile's step, ran the whole sign-off of both levels and every own
check, and wrote the grade's rows of runs/signoff.csv. The partition came
out byte-identical to the first pass. Both levels ended SIGNOFF PASS
(``arb_port_fast`` 28 checks, ``arb_tile_fast`` 29), and every own check
passed::

    SIGNOFF PASS arb_port_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS arb_tile_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    macro pins: PASS: 31 pin groups, worst slack 38.9 ps by the data sheet
    flat: SS setup: worst 17.3 ps, total negative 0.0 ps, 0 failing of 35773 endpoints
    flat: FF hold: worst 10.7 ps, total negative 0.0 ps, 0 failing of 35686 endpoints
    VDD   partition cell  u_port0/input1070                                2.83mV     5.37mV     8.20mV   1.17%  ok
    VSS   partition cell  u_port3/clkbuf_leaf_102_core_clk                 3.93mV     5.54mV     9.46mV   1.35%  ok
    signoff: arb_port_fast SIGNOFF PASS, arb_tile_fast SIGNOFF PASS
    signoff: every level SIGNOFF PASS and every own check passed

=================================== ================ ================
figure                              first pass       with the step
=================================== ================ ================
partition setup, SS                 +28.2 ps         +28.2 ps
partition hold, FF                  +16.6 ps         +16.6 ps
tile setup, SS                      +17.4 ps         +23.4 ps
tile hold, FF                       +10.6 ps         +10.6 ps
flat setup, SS                      +15.8 ps         +17.3 ps
flat hold, FF                       +10.7 ps         +10.7 ps
macro pins, least setup at SS       +213.9 ps        +213.9 ps
macro pins, least hold at FF        +38.9 ps         +38.9 ps
SLVT, tile's own cells              3.1%             4.4%
SLVT, whole tile                    9.7%             9.9%
power_mw, tile                      269.0            269.0
summed drop, VDD and VSS            1.17%, 1.35%     1.17%, 1.35%
=================================== ================ ================

The tile's worst paths after the step, by scripts/worst_paths.tcl and
scripts/path_causes.py on the sign-off run's database at SS::

      slack  cause           RVT LVT SLVT hold  cells  wires  block  path
       29.2  partition input   3   0    0    2   78.2    2.8    0.1  xb1_valid to u_port1
       30.8  partition input   3   0    0    2   78.0    2.7    0.1  xb0_valid to u_port0
       33.8  VT                0   0   16    0  380.7    0.1  652.6  u_port2 to u_regs.stall[95]$_SDFF_PP0_
       34.7  VT                0   0   16    0  364.4    0.0  654.5  u_port1 to u_regs.stall[59]$_SDFF_PP0_
       39.9  VT                0   0   15    0  427.5    0.0  600.5  u_port2 to u_regs.filled[95]$_SDFF_PP0_
       46.6  VT                0   0   15    0  473.3    0.0  547.1  u_port2 to u_regs.flits[95]$_SDFF_PP0_

Sign-off reads the two crossbar inputs 5.8 ps worse than this script does
(+23.4 ps for ``xb1_valid``). The script applies the committed constraints
as written and does not repeat the way sign-off sets port delays against
the clock tree, so its figures for port paths are a guide only. Its
counter paths agree with sign-off's. The station gates' gating check is +70.5 ps, as
in the first pass.

Flat setup is now set in the partitions (the free list, +17.3 ps, 10.9 ps
under the partition alone as before), and the top's own worst flat path is
the counter path at +30.2 ps. Every hold figure is unchanged, the macro's
pins and the flat hold among them, because the swapped cells lie only on
the counters' paths. The macro pins' table is the same as the first pass's
to the tenth of a picosecond.

Not tried
---------

The plan's other levers were not needed. The station gates' check meets
with +70.5 ps, the reset masks inside the partition are those of the first
pass (+75.1 and +113.8 ps), and no path asks for useful skew. The register of the status bits at the top, which would take
the counter paths out of the tile's worst group, is an RTL change that no
report shows to be needed, so the RTL stays frozen.

Setup slack at the clock tree
-----------------------------

Every run of the grade ends its clock-tree stage with ``cts: worst setup
slack -75.9 ps at SS`` and meets at global route. The cause was found from
the clock-tree and global-route logs and path reports of all three
configurations, the tile's stage scripts, and read-only sessions of the
router on the grade's ``5_cts.odb`` and ``6_1_groute.odb`` and on the base's
and the derivative's ``5_cts.odb``. These reported the path at SS
(``report_checks -to``), its nets and route guides, and ran ``global_route``
and ``repair_timing -setup`` in memory. No database was written. The path
leaves the core reset synchronizer (``u_core_reset.rst_sync_n``), crosses
the inner partition on the kept wire ``spine_edge_net1454`` (132 um) to
``core_rst_n`` of the outer partition ``u_port0``, takes the partition's arc
to ``tx_valid`` and comes back over the inner partition on
``spine_edge_net1729`` (132 um) to ``spine_edge1729`` and the enable of
station 0's data clock gate. Station 3's gate behind ``u_port3`` is at
-74.5 ps, while the gates of stations 1 and 2, which take ``tx_valid`` from
the inner partitions, have over +160 ps. The loss lies in the placement
estimate of the two kept wires. It prices them at the platform's average
signal resistance, 2.7 times that of M6, on which the global routes cross
the partition, while the capacitance is much the same (23.0 against
21.5 fF on ``spine_edge_net1454``). The slews at their ends fall from 133
and 152 ps to 61 and 83 ps on the global routes, which also shortens the
partition's arc and the edge buffer (table below). The clock plays no
part. The gate's
clock leads the registers by 117.1 ps at SS at the tree and 118.1 ps on the
global routes (118.5 ps in the base and 121.5 ps in the derivative), and
launch and capture moved together to within 0.1 ps. The clock-tree repair
has no setup margin and skips nothing. It kept this endpoint as its worst
from the first row to the last, ended at the slack it started from and
reported the target as out of reach, because three of the path's six nets
are kept and the edge buffers are fixed in place, which the repair does not
size. Every edge buffer still has its inserted cell in the routed netlists
of all three configurations, apart from three that the grade's threshold
step swapped in the ECO, so the setup script's note that repair may still
size these buffers does not hold. Nor is the period the cause. The base's
clock-tree line is negative too (-60.9 ps, from ``u_regs.cfg_enable[0]`` to
``u_port0/cfg_enable``, another input of an outer partition), with the same
gate path at -58.3 ps, and the derivative, at the base's period, has that
path as its worst at -71.7 ps. A global route of each clock-tree database
in memory, with no repair, gives the first row of each global-route repair
exactly (-23.7, -14.9 and -4.8 ps in the base, the derivative and the grade)
and puts the gate path at +55.0, +21.3 and +33.7 ps, so the grade's repair
at global route did not have to work on it. Read back from the saved global
route, the grade's path is at +33.9 ps and the worst at +14.6 ps, 0.9 ps
under the stage's own figure. In a further trial in memory the edge buffers
were freed, and the same clock-tree repair then sized 74 of them
(``spine_edge1729`` to ``BUFx6f``, SLVT) and brought the path to +0.7 ps and
the tile's worst to -16.4 ps. That trial went no further than the clock
tree, so its effect after routing and at sign-off is not known, and no flow
file was changed.

============================================ ======== ============ ========
station 0 gate, grade, SS (ps)               tree     global route change
                                                      no repair
============================================ ======== ============ ========
synchronizer's clock pin (launch)            577.0    561.8        -15.2
gate's clock pin (capture)                   399.5    384.3        -15.2
clock reconvergence pessimism                45.5     44.2         -1.3
wire into ``u_port0/core_rst_n``, kept       43.3     18.1         -25.2
partition, ``core_rst_n`` to ``tx_valid``    396.9    385.0        -11.8
wire into ``spine_edge1729``, kept           44.0     15.6         -28.4
``spine_edge1729`` (``BUFx4``, RVT)          100.4    78.5         -21.9
rest of the data path                        159.6    141.5        -18.1
data path, clock-to-output included          744.1    638.7        -105.4
gate's setup time                            60.8     55.2         -5.6
slack                                        -75.9    +33.7        +109.6
============================================ ======== ============ ========
