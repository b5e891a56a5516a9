1.125 GHz grade: first full pass
================================

The grade was laid out from release 2.0's RTL at ``LOOKAHEAD`` 5 with
``core_clk`` at 888.889 ps, in release 2.0's outlines, floorplan, pins,
grid, spares and clock structure, by the same scripts and settings as the
base. The only input that differs is the period, which the constraints now
read from the configuration. ``make signoff-fast SIGNOFF_RECORD=1`` built
both levels from synthesis to GDS in build/fast, ran the whole sign-off of
``arb_port_fast`` and ``arb_tile_fast``, and then every own check at the
grade's period. The scripts and constraints were those of commit 52f0091.
The layout was made twice, once on 8 threads and once on the pinned 6 and
4, and both gave byte-identical netlists and DEFs at both levels.

Both levels ended SIGNOFF PASS, and every own check passed: flat timing in
the four placements, the macro's pins at SS and FF, the SLVT share, the
summed drop at the grade's power, scan shift, X after reset, and both
floorplan checks with their spares. No item went into signoff/pending. This
was a sign-off run without the release bars; the grade's release run is
still to come.

Against the base
----------------

The base figures are release 2.0's release run at ``LOOKAHEAD`` 5
(runs/signoff_release_2_0.rst), whose layouts were rebuilt byte-identical
in this release with the period read from the configuration. Slacks are
sign-off's, at SS for setup and at FF for hold. The partition's
utilization is the floorplan check's, over cells, taps and SRAMs. The tile's
is sign-off's, whose count takes in the partitions and the macro, so it
stands above 100%; the placement stage reads 105% at both grades.

=================================== ================ ================
figure                              base, 941.2 ps   grade, 888.9 ps
=================================== ================ ================
partition setup, SS                 +34.2 ps         +28.2 ps
partition hold, FF                  +16.4 ps         +16.6 ps
tile setup, SS                      +16.3 ps         +17.4 ps
tile hold, FF                       +9.9 ps          +10.6 ps
flat setup, SS                      +16.0 ps         +15.8 ps
flat hold, FF                       +3.5 ps          +10.7 ps
TNS and failing endpoints, each     0                0
partition cells, synthesized        23,127           23,206
partition cells, placed and routed  29,740           29,125
tile's own cells, synthesized       5,624            5,620
tile's own cells, after the ECO     10,696           10,991
SLVT, partition                     7.1%             10.4%
SLVT, tile's own cells              5.4%             3.1%
SLVT, whole tile                    7.0%             9.7%
partition utilization, placed       53.6%            53.7%
partition utilization, routed       55.4%            55.1%
tile utilization, routed            105.9%           106.0%
power_mw, partition                 48.2             50.3
power_mw, tile                      260.1            269.0
partition clock latency, SS         258.4 ps         258.4 ps
partition clock skew, SS            22.0 ps          31.9 ps
summed drop, VDD and VSS            1.21%, 1.38%     1.17%, 1.35%
=================================== ================ ================

The plan expected the grade to start from the base less 52.3 ps, -18.1 ps
in the partition and -36.0 ps in the top. The flow did better than that
because its repair works to the period it is given: the partition's
placement reached +26.0 ps at 888.9 ps against -29.7 ps at 941.2 ps, with
2,048 SLVT cells against 912. The partition came out with 615 fewer cells.

Flat timing reads the partitions' own paths 10.9 ps worse than the
partition's sign-off alone (+17.3 against +28.2 ps), as it did in the base
(-11.0 ps), so the flat setup of +15.8 ps is set in the top, on the same
counter path as the tile's own worst.

Flat hold at FF rose from +3.5 to +10.7 ps. Its worst path is now in the
top (``u_bridge.core_rdata[18]`` to the scan input of
``u_bridge.core_rdata[20]``), and the crossbar inputs into the ingress
registers hold +16.5 ps (``xb2_data[202]``).

Worst paths by cause
--------------------

The paths were read from each level's sign-off database and parasitics at
SS with the committed constraints, by scripts/worst_paths.tcl, and sorted by
scripts/path_causes.py (``RVT``, ``LVT`` and ``SLVT`` count the cells of
the data path, ``hold`` the hold buffers on it, the last columns its cell,
wire and block delay in ps).

Partition::

      slack  cause           RVT LVT SLVT hold  cells  wires  block  path
       28.2  VT               12   5    0    2  816.1    0.1    0.0  u_queue_mem.free_cell[9]$_SDFF_PP0_ to u_queue_mem.free_cell[7]$_SDFF_PP0_
       33.1  VT               15   1    1    2  803.1    0.0    0.0  u_queue_mem.free_cell[9]$_SDFF_PP0_ to u_queue_mem.free_cell[8]$_SDFF_PP0_
       43.6  VT               11   3    3    2  798.3    0.1    0.0  u_queue_mem.free_cell[9]$_SDFF_PP0_ to u_queue_mem.free_cell[6]$_SDFF_PP0_
       44.4  VT                3   3   17    0  766.8    0.0    0.0  u_slot_arbiter.credit[37]$_SDFF_PP0_ to u_slot_arbiter.open_cells[28]$_DFFE_PP_
       46.2  VT                3   1   14    0  751.4    0.0    0.0  u_slot_arbiter.drop_wait$_SDFF_PP0_ to u_slot_arbiter.open_cells[16]$_DFFE_PP_
       47.1  VT                3   1   11    0  531.4    3.0    0.0  tx_ready to u_slot_arbiter.open_cells[4]$_DFFE_PP_
       51.2  VT                4   1   17    0  768.8    0.0    0.0  u_slot_arbiter.credit[37]$_SDFF_PP0_ to u_slot_arbiter.open_cells[36]$_DFFE_PP_
       51.6  VT                2   1   13    0  542.4    2.8    0.0  tx_ready to u_slot_arbiter.open_cells[34]$_DFFE_PP_
       52.4  VT                2   2   14    0  742.6    0.0    0.0  u_slot_arbiter.drop_wait$_SDFF_PP0_ to u_slot_arbiter.open_cells[14]$_DFFE_PP_
       52.4  VT                3   2   15    0  746.2    0.0    0.0  u_slot_arbiter.drop_wait$_SDFF_PP0_ to u_slot_arbiter.open_cells[0]$_DFFE_PP_
       52.6  VT                4   5   12    0  753.4    0.1    0.0  u_lookahead.g_channel[2].u_window.entry_class[6]$_DFFE_PP_ to u_slot_arbiter.open_half[0]$_DFFE_PP_
       53.4  VT                9   5    1    2  773.9    0.1    0.0  u_queue_mem.free_cell[9]$_SDFF_PP0_ to u_queue_mem.free_cell[11]$_SDFF_PP0_

Tile::

      slack  cause           RVT LVT SLVT hold  cells  wires  block  path
       17.4  VT                0   5   10    0  502.6    0.0  547.1  u_port2 to u_regs.flits[95]$_SDFF_PP0_
       25.8  VT                0   6    6    0  425.6    0.0  602.6  u_port1 to u_regs.filled[63]$_SDFF_PP0_
       26.5  VT                0   3   12    0  440.9    0.0  600.5  u_port2 to u_regs.filled[95]$_SDFF_PP0_
       26.6  VT                2   5    5    0  423.0    0.0  602.6  u_port1 to u_regs.filled[62]$_SDFF_PP0_
       28.3  VT                1   3   11    0  438.9    0.0  600.5  u_port2 to u_regs.filled[94]$_SDFF_PP0_
       28.7  VT                1   1   13    0  395.3    0.1  653.2  u_port2 to u_regs.stall[94]$_SDFF_PP0_
       29.0  VT                4   3    4    0  421.1    0.0  602.6  u_port1 to u_regs.filled[58]$_SDFF_PP0_
       29.2  partition input   3   0    0    2   78.2    2.8    0.1  xb1_valid to u_port1
       29.6  VT                4   3    4    0  433.9    0.0  602.6  u_port1 to u_regs.filled[57]$_SDFF_PP0_
       29.9  VT                1   6    5    0  433.4    0.0  602.6  u_port1 to u_regs.filled[61]$_SDFF_PP0_
       30.8  partition input   3   0    0    2   78.0    2.7    0.1  xb0_valid to u_port0
       32.2  VT                5   3    3    0  412.6    0.0  610.1  u_port3 to u_regs.filled[121]$_SDFF_PP0_

VT
~~

The partition's three worst paths, from one bit of the mem queue's free
list (``u_queue_mem.free_cell[9]``) to its neighbours, run through 12 to 17
RVT and LVT cells, and through two hold buffers (94 ps) right behind the
launching register::

                          276.4  276.4   clock network delay (propagated)
         1    0.7   16.2   58.4  422.6 v hold6634/Y (BUFx4_ASAP7_75t_R)
         1    2.2   18.7   35.7  458.3 v hold6635/Y (BUFx2_ASAP7_75t_R)
                    15.7    0.1 1092.4 v u_queue_mem.free_cell[7]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                  28.2   slack (MET)

The next group, the slot arbiter's ``open_cells`` from +44 ps on, is mostly
SLVT already.

In the tile the worst paths leave a partition's status outputs
(``sts_flit``, ``sts_filled``, ``sts_stall``) 547 to 653 ps after the
partition's clock pin, its own insertion included, and add them into the
32-bit counters of ``tile_regs``. Their 11 to 15 cells are a mix of LVT and
SLVT (10 SLVT of 15 on the worst), and the tile's own cells are 3.1% SLVT,
so VT has something left to give there::

                          229.4  229.4   clock network delay (propagated)
                    24.9    0.0  229.4 ^ u_port2/core_clk (arb_port)
         2    7.4   30.1  547.1  776.5 ^ u_port2/sts_flit (arb_port)
                    14.7    0.0 1279.0 ^ u_regs.flits[95]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                  17.4   slack (MET)

More margin on these paths without VT would need the status bits
registered at the top ahead of the counters, an RTL change that delays the
statistics by one cycle. It is not needed at this pass.

Clock gate
~~~~~~~~~~

The tile's clock-tree stage now reports the lead of each station's data
clock gate over the mean register arrival. The grade's tile and release
2.0's give nearly the same figures::

    cts: u_station0.u_data_gate leads the mean register arrival by 117.1 ps at ss
    cts: u_station1.u_data_gate leads the mean register arrival by 117.5 ps at ss
    cts: u_station2.u_data_gate leads the mean register arrival by 113.2 ps at ss
    cts: u_station3.u_data_gate leads the mean register arrival by 112.7 ps at ss

The gating check at the gate's enable, the path from the core reset
synchronizer through a partition's ``tx_valid``, meets with +70.5 ps::

         1   14.0   54.3  391.9 1029.9 v u_port3/tx_valid (arb_port)
                    41.9    5.5 1117.8 v u_station3.u_data_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
                                  70.5   slack (MET)

The plan's 178 ps was the gate's lead over the reset synchronizer's own late clock in the tile at
``LOOKAHEAD`` 2 before its edge buffers were fixed (the budget document,
section The 1.125 GHz grade).

Reset masks
~~~~~~~~~~~

Inside the partition, with its own port budgets, ``core_rst_n`` reaches
``xb_ready`` with +75.1 ps and ``tx_valid`` with +113.8 ps at the grade
(+95.6 and +161.3 ps in the base).

Register files' access
~~~~~~~~~~~~~~~~~~~~~~

The first path into a register file is the io queue's record write data at
+69.7 ps (``u_queue_io.u_record.u_macro/wdata_in[22]``). In the base the
data writes were among the worst, at +36.8 ps.

Wire
~~~~

No path among the worst has more than 7 ps of wire in it at either level.
The longest top wires, the spine's buses across the inner partitions, are
buffered at the spine's edges and meet with margin.

Macro's pins
~~~~~~~~~~~~

Setup and hold of every group of the macro's pins, by the data sheet, from
the own check on the grade's routed tile and from release 2.0's release run
(ps). Setup is at SS, hold at FF:

=============== ======= ===== ============ ============ ============ ============
group           dir     pins  setup base   setup grade  hold base    hold grade
=============== ======= ===== ============ ============ ============ ============
port_en         input   4     351.7        213.9        123.4        107.8
tx0_valid       input   1     366.5        232.6        92.7         86.0
tx1_valid       input   1     367.9        232.8        91.7         83.2
tx2_valid       input   1     429.7        236.0        88.5         105.0
tx3_valid       input   1     428.6        231.8        113.6        123.2
tx0_sof         input   1     506.1        464.3        89.2         77.8
tx1_sof         input   1     510.6        451.1        87.7         82.8
tx2_sof         input   1     500.8        455.5        90.7         80.9
tx3_sof         input   1     504.2        475.1        91.9         74.2
tx0_data        input   256   436.1        394.4        95.7         84.0
tx1_data        input   256   423.2        397.1        99.8         85.9
tx2_data        input   256   429.4        398.7        100.7        85.4
tx3_data        input   256   435.1        390.6        100.9        83.5
tx0_ready       output  1     422.0        369.8        57.3         56.1
tx1_ready       output  1     447.0        379.5        49.0         55.4
tx2_ready       output  1     414.0        351.8        60.5         59.1
tx3_ready       output  1     416.0        354.5        58.5         56.7
lp0_crd_valid   output  1     418.0        380.1        57.8         53.7
lp1_crd_valid   output  1     425.0        386.2        56.9         51.6
lp2_crd_valid   output  1     410.0        358.7        56.0         57.6
lp3_crd_valid   output  1     409.0        370.1        55.9         52.8
lp0_crd_class   output  4     407.0        386.0        56.5         47.7
lp1_crd_class   output  4     405.0        386.9        57.7         38.9
lp2_crd_class   output  4     391.0        359.9        55.3         51.5
lp3_crd_class   output  4     393.0        353.7        60.0         52.9
lp0_crd_count   output  4     405.0        367.4        59.5         45.4
lp1_crd_count   output  4     414.0        374.7        52.0         51.9
lp2_crd_count   output  4     395.0        353.1        54.5         51.6
lp3_crd_count   output  4     399.0        352.9        58.3         58.3
link_up         output  4     696.7        644.0        untimed      untimed
lane_data       output  1024  239.3        239.3        223.1        223.1
=============== ======= ===== ============ ============ ============ ============

The least setup fell from +351.7 to +213.9 ps (``port_en``). The least hold,
the figure that the hold repair sets against the macro's earliest change of
0 ps, is +38.9 ps (``lp1_crd_class``) against +49.0 ps in the base; it is
not bound to the period and stays met.

Levers
------

Every timing figure met at the first pass, so none of the plan's levers was
needed to close. Two ways of putting SLVT on the partition's worst paths
were tried on the grade's partition, from its placed database, and judged
at the clock tree and after routing:

==================================== ============ ============ ==========
run                                  clock tree   routed       SLVT at
                                     setup, flow  setup, flow  the tree
==================================== ============ ============ ==========
grade as laid out                    +26.9 ps     +16.5 ps     7.9%
repair to a 30 ps setup margin       +16.1 ps     stopped      7.9%
SLVT for the cells of every path     +27.0 ps     +16.2 ps     8.3%
within 45 ps (112 cells)
==================================== ============ ============ ==========

The margin was the clock-tree stage's ``cts_setup_margin``, through a
settings file of the run's own. The swap was a step added to that stage for
this run and not kept in the scripts: after the setup repair it took every
path within 45 ps of failing at SS, and gave each RVT or LVT combinational
cell on it its SLVT twin by ``replace_cell``, leaving flops, clock gates,
clock buffers and hold buffers as they were.

The repair with a margin resized the whole block for slack and area and
came out 10.8 ps worse, with no more SLVT cells, so the run was stopped
after the clock tree. The swap by path gave +2.4 ps right after it (+29.3
ps), and the hold repair that follows took that back. Neither was kept.
The free list's paths keep their hold buffers and their depth, which a
change of threshold does not touch.

The other levers were not tried at this pass. The station's clock gate
meets its gating check with +70.5 ps, the reset's mask paths meet with +75.1
and +113.8 ps, and no path needs useful skew. Each stays available to the
closure work.

RTL changes
-----------

None is needed to meet the grade. For more margin at the tile, the
partition's status outputs could be registered at the top before the
counters of ``tile_regs`` (above, section VT), after VT has been tried there.

Base and derivative
-------------------

The grade's configuration changed scripts that the base and the
derivative run as well: the constraints, which now read the period, the
sign-off configurations, which give it, the tile's clock-tree stage, which
reports the gates' leads, and the partition's settings, which a
configuration can now extend. Both were laid out again with these scripts
and came out byte-identical to release 2.0's release run, DEF for DEF at
both levels. Their whole sign-off then ran again, with the inputs of commit
c8c1d5d (the later commits of this release change only documents, records
and report scripts):

- ``make signoff``: ``arb_port`` SIGNOFF PASS (29 checks) and ``arb_tile``
  SIGNOFF PASS (30 checks), every own check passed, the proof against
  release 2.0's RTL at 5 and 2 among them. Flat timing was +16.0 ps setup
  and +3.5 ps hold, and the macro pins' worst +49.0 ps, as in release 2.0.
- ``make signoff-la2``: ``arb_port_la2`` SIGNOFF PASS (29 checks) and
  ``arb_tile_la2`` SIGNOFF PASS (30 checks), and every own check that takes a build
  passed. Flat timing was +28.6 ps setup and +11.9 ps hold, and the macro
  pins' worst +40.9 ps, as in release 2.0.

Their figures equal the recorded ones, so runs/signoff.csv keeps release
2.0's rows for them.

