Release history
===============

Bandama-ARB is released by commit, and the repository has no tags. Each
release is built again from a clone of its commit, as its section below
gives, and its release run is recorded in runs/.

======= ======== ================================================ ================================
release commit   content                                          release run
======= ======== ================================================ ================================
1.0     7b20628  both levels at ``LOOKAHEAD`` 5                   runs/signoff_release.rst
1.1     87e2559  the derivative at ``LOOKAHEAD`` 2                runs/signoff_release_1_1.rst
1.2     4461336  the credit-return rule as an ECO at 5            runs/signoff_release_1_2.rst
2.0     ff415f4  the second base: the rule in the RTL, spares     runs/signoff_release_2_0.rst
2.1     2184c49  the 1.125 GHz grade beside the base and the      runs/signoff_release_2_1.rst
                 derivative
2.2     0dcc8a1  writes to ID and STATUS refused, as a metal-only runs/signoff_release_2_2.rst
                 ECO of the tile in all three configurations
2.3     2a1ca88  documents corrected, the peak-rate bench, and    runs/signoff_release_2_3.rst
                 the rate miss with one channel listed
2.4     1e5eb5e  the flit chain: one flit in 8 cycles at every    runs/signoff_2_4.rst
                 ``LOOKAHEAD``; all nine levels laid out again
======= ======== ================================================ ================================

Release 1.0
-----------

Release 1.0 is commit 7b20628 on main, and its run record was committed as
commit df92fd7. It contains the RTL of both levels, the testbench, the
reference model, the constraints, the flow that builds both levels to GDS
with the tile's ECO stage, the sign-off configurations, the project's
checks and the documents for integration. The views that chip integration
takes are built from it by ``make handoff``, and none of them is committed.

The tile's drop was closed at its cause in this release
(runs/arb_tile_drop_closure.rst). The partition's abstract carries its
supply pins at the landings of the top's grid, M8 and M9 carry 2.0 um
straps every 7.2 um, and the tile is fed from a regular bump array and the
macro's own pads, which are the tile's assumption (the tile's floorplan,
sections Feed points and Sizing).

The release run was ``make signoff`` from a clean clone of commit 7b20628,
with an empty build folder, followed by ``signoff run --release`` at both
levels (runs/signoff_release.rst). It ended "both levels SIGNOFF PASS and
every own check passed", and both release runs ended SIGNOFF PASS. Every
figure of the README's table at that commit was compared with the run and
agrees. ``make handoff`` built and read back every view in the same clone.
No item was open, and the known limits of that README stood as written.

The RTL of release 1.0 was frozen at commit a4884ec.

Release 1.1
-----------

Release 1.1 adds the derivative at ``LOOKAHEAD`` = 2, in which the
look-ahead window rotates. When both places of a channel's window hold
entries whose classes have no link-partner credit, a class with a credit
and a queued message replaces one of them, and the removed message goes
back to the front of its class list (the interface specification, section
Pipeline timing, rule 2). The released configuration stays at 5 and is
unchanged. The release adds:

- the rotation in the RTL, under ``LOOKAHEAD == 2`` generates, and the
  proof that the netlist at 5 equals release 1.0's;
- the rules at 2 in the specification and the interface, review rows WR-1
  to WR-3 (the design review), and a Murphi model of the window at 2 with
  its list pointers, which ``make model-fails`` shows finding ten planted
  faults, release 1.0's rule at 2 among them;
- the reference model at 2, timed directed cases with expected flits at 2
  and 5, and the bench at 2, which CI runs beside the bench at 5;
- signoff/arb_port_la2.toml and signoff/arb_tile_la2.toml, built by ``make
  signoff-la2`` into build/la2 in release 1.0's outlines
  (runs/la2_derivative.rst);
- ``make python-packages``, release 1.0 named by its commit, and the
  macro's pads stated as the tile's assumption in the tile's floorplan and
  the integration notes.

Release 1.1 changes frozen RTL (rtl/port/window.sv, msg_queue.sv,
lookahead.sv, slot_arbiter.sv and arb_port.sv), because the requirements
accept ``LOOKAHEAD`` from 2 to 6 and release 1.0 supported only 3 to 6 (the
design review, row R2-2). Every change of logic sits under a ``LOOKAHEAD ==
2`` generate, and the partition's netlist at 5 is identical to release
1.0's and proved equal to it by the equivalence checker (``make
release-eq``, tools/notes_release_eq.rst). The tile's RTL has not changed.
The RTL was frozen again at commit f2d3917.

The layout of the tile changed once for both values. M6 is blocked over the
whole macro, because the router had run a scan link along the macro's north
edge at 2, which the tile's floorplan check refused
(runs/la2_derivative.rst).

Release 1.1 is commit 87e2559. Its release run
(runs/signoff_release_1_1.rst) was ``make signoff SIGNOFF_RELEASE=1`` and
``make signoff-la2 SIGNOFF_RELEASE=1``, each from a clean clone with an
empty build folder, so that each level's whole sign-off ran with the
release bars:

- at 5, from commit 0cb049d, which differs from 87e2559 only in the
  recorded figures of the tile at 2: ``arb_port`` SIGNOFF PASS (29 checks),
  ``arb_tile`` SIGNOFF PASS (30 checks), and every own check passed, the
  proof against release 1.0 among them;
- at 2, from commit 87e2559: ``arb_port_la2`` SIGNOFF PASS (29 checks),
  ``arb_tile_la2`` SIGNOFF PASS (30 checks), and every own check that takes
  a build passed.

The README's tables of release 1.1 were taken from these runs. Their
figures stand beside release 2.0's in section Release 2.0 below. The
hand-off views were not built again for 1.1.

Release 1.2
-----------

Release 1.2 changes the rule by which a flit's credit-return field picks its
class, at ``LOOKAHEAD`` = 5, as an ECO on release 1.1's routed layouts. The
rule before and after (the interface specification, Pack rules, rule 9):

- release 1.1: round robin over every class that holds credits, so a class
  that reaches ``cfg_crd_threshold`` waits behind all of them;
- release 1.2: while any class's return is due, round robin over the due
  classes only, and while none is due, over the classes that hold credits,
  as before. The pointer, the clear and the field's timing are unchanged.

rtl/ and the flow scripts of release 1.1 are unchanged, and make still
rebuilds the released databases from them. The RTL, model, case and
testbench changes are patches in eco/crd_due/ that ``make eco-crd-due-src``
applies to a copy in the build folder. The RTL registers the nine per-class
due terms as ``due_class`` beside ``due``, and the pick's request is that
vector while ``due`` is set. The derivative at ``LOOKAHEAD`` = 2 does not
take the ECO in this release and stays as released in 1.1.

The failing case: classes 0, 1, 2, 4, 5, 6, 8 and 9 hold one credit each,
none due, with the pointer at class 0, and class 10 then reaches the
threshold. On release 1.1's RTL the next flit returns class 0, and class 10
goes out in the ninth field, 64 edges later
(eco/crd_due/released_fails.txt)::

    BENCH FAIL case due_class_first: port 0 flit 0 byte 240 is 10, expected 0a

With the ECO the first field returns class 10.

The ECO stage (``make eco-crd-due``) found the nine terms by function in
the routed netlist (seven as nets, two merged into ``due``'s gate and
rebuilt), added 49 cells in free sites with every start cell locked, moved
none, and rerouted 123 nets, routed with every other net held and spliced
in. The tile's database is unchanged, and its abstract of the partition
equals release 1.1's byte for byte.

======================== ============ ============
slack                    release 1.1  release 1.2
======================== ============ ============
partition setup at SS    +21.0 ps     +21.0 ps
partition hold at FF     +16.2 ps     +16.9 ps
tile setup at SS         +15.3 ps     +8.3 ps
tile hold at FF          +12.4 ps     +12.4 ps
flat setup at SS         +13.0 ps     +12.3 ps
flat hold at FF          +12.5 ps     +12.5 ps
======================== ============ ============

The tile's setup falls because the partition's ``sts_flit`` output, which
feeds the tile's flit counter, now comes 7 ps later in the partition's
views (a clock leaf that the new registers joined).

Release 1.2 is commit 4461336. Its release run
(runs/signoff_release_1_2.rst) was ``make signoff SIGNOFF_RELEASE=1`` from
a clean clone with an empty build folder, after ``make python-packages``,
in 79 minutes:

- ``arb_port`` SIGNOFF PASS (29 checks) and ``arb_tile`` SIGNOFF PASS (30
  checks), with release 1.1's figures, and every own check of the released
  levels passed, the proof against release 1.0 among them;
- ``arb_port_crd_due`` SIGNOFF FAIL on equivalence alone (29 checks passed)
  and ``arb_tile_crd_due`` SIGNOFF FAIL on its check of the levels alone (30
  passed). Under the release bars nothing may be open, and without them the
  whole runs of both ended SIGNOFF OPEN on these pending items;
- every own check of the ECO passed, the equivalence checker's proof of the
  ECO's netlist and every check on the patched tile among them.

``make handoff`` built and read back the views of the released
configuration in build/handoff and of the ECO's in build/crd_due/handoff,
in the build folder of the whole runs. The ECO of release 1.2 is therefore
not signed off. The figures of this section agree with the release run.

The ECO's patches, scripts, sign-off configurations and make targets are no
longer on the trunk, whose RTL holds the rule. To build release 1.2, clone
commit 4461336 and run ``make python-packages`` and then ``make signoff``
(with ``SIGNOFF_RELEASE=1`` for the release bars) there. Release 1.1 is
built the same way from commit 87e2559, with ``make signoff`` and ``make
signoff-la2``. Release 1.0 is built by ``make signoff`` from commit 7b20628,
which has neither ``make python-packages`` nor ``SIGNOFF_RELEASE``, so its
release bars are run as its release run did, by ``signoff run --release`` at
each level.

Release 2.0
-----------

Release 2.0 is the second base. It brings release 1.2's rule into the RTL
at both values, so that the newest function is laid out and signed off from
its own RTL, and it adds spare cells at both levels, so that a later fix can
keep the base layers and be made in metal alone. It supersedes 1.x on the
trunk, and keeps release 1.1's outlines, pins, floorplan, grid, clocks,
budgets and scan.

- rtl/port/crd_return.sv registers ``due_class`` beside ``due``, with the
  same reset, and requests ``due ? due_class : holds``. This changes frozen
  RTL because release 1.1's rule fails the case ``due_class_first`` (the
  design review, CR rows). The model, the case, its flits at 2 and 5 and
  the bench are release 1.2's patches applied exactly. ``make release-eq``
  proves the partition's netlist at 5 equal to release 1.2's patched RTL,
  rebuilt from commit 4461336, and ``make release-eq-fails`` shows the
  proof refusing release 1.1's RTL.
- The partition has 20 groups of eleven spare cells on a 20.34 x 21.06 um
  lattice, and the top 8 groups over the spine and the strip above it, two
  of them on ``fab_clk`` near the AHB-Lite slave (the floorplans of the
  partition and of the tile, sections Spare cells, and the integration
  notes, section Spare cells). The floorplan checks hold them
  (scripts/check_spares.py).
- Review rows SB-1 to SB-6 are in the design review.
- The tile's placement puts each of the spine's 594 edge buffers on the free
  site nearest its pin before the rest is legalized. Before, a few went 10
  to 43 um off, and at 2 one of them made the tile miss setup at global
  route by 32.9 ps (runs/release_2_0.rst). The tile at 2 was open until
  commit a5d4c61, which closed it this way (runs/release_2_0.rst, section
  The edge buffer of tx_valid).
- The case rotation_port3 catches a mutant of the tile's draw at 2 that no
  case reached (the verification plan).

The layouts were made again at both values and judged at placement and
global route first (runs/release_2_0.rst, runs/runs.csv). The release run
(runs/signoff_release_2_0.rst) was ``make signoff SIGNOFF_RELEASE=1`` and
then ``make signoff-la2 SIGNOFF_RELEASE=1``, from a clean clone of commit
ff415f4 with an empty build folder, after ``make python-packages``:

- at 5: ``arb_port`` SIGNOFF PASS (29 checks) and ``arb_tile`` SIGNOFF
  PASS (30 checks), and every own check passed, the proof against release
  1.2's patched RTL, the spare checks and each check's failing input among
  them;
- at 2: ``arb_port_la2`` SIGNOFF PASS (29 checks) and ``arb_tile_la2``
  SIGNOFF PASS (30 checks), and every own check that takes a build passed.

No item was left in signoff/pending, and release 2.0 closed every item of
its plan. In the same clone, ``make handoff`` and ``make la2-handoff`` built
the hand-off views of both configurations (26 files each) and read every
view back. The README's tables of the base and the derivative were taken
from the release run. The RTL stays frozen at commit 8f536bc, and release
2.0 is built again by ``make signoff`` and ``make signoff-la2`` from commit
ff415f4.

Release 2.0's figures beside release 1.1's, from the two release runs
(*estimate* as in the README's tables):

================================ ============= ============= ============= =============
figure                           1.1 at 5      2.0 at 5      1.1 at 2      2.0 at 2
================================ ============= ============= ============= =============
partition setup at SS            +21.0 ps      +34.2 ps      +38.1 ps      +44.7 ps
top setup at SS                  +15.3 ps      +16.3 ps      +25.8 ps      +26.1 ps
partition hold at FF             +16.2 ps      +16.4 ps      +17.1 ps      +17.6 ps
top hold at FF                   +12.4 ps      +9.9 ps       +13.9 ps      +11.8 ps
flat setup at SS                 +13.0 ps      +16.0 ps      +23.9 ps      +28.6 ps
flat hold at FF                  +12.5 ps      +3.5 ps       +14.3 ps      +11.9 ps
partition cells, synthesized     23,319        23,127        22,422        22,686
partition cells, placed          29,064        29,740        27,805        28,134
top's own cells, synthesized     5,599         5,624                       5,610
top's own cells, placed          10,832        10,696                      11,148
logic cells in all levels        98,831        98,088                      96,310
partition utilization, placed    53.4%         53.6%                       52.4%
partition utilization, routed    54.8%         55.4%         53.3%         53.6%
die area, partition              12,917 um²    12,917 um²
die area, tile                   70,944 um²    70,944 um²
SLVT, partition                  2.6%          7.1%          2.2%          4.9%
SLVT, top                        2.6%          5.4%          4.6%          5.0%
SLVT, tile                       2.6%          7.0%          2.4%          4.9%
macro pins, worst                38.0 ps       49.0 ps       55.0 ps       40.9 ps
mutants, partition               28 of 30,     28 of 30,                   29 of 30,
                                 20 of 20      20 of 20                    20 of 20
mutants, tile                    30 of 30,     30 of 30,     30 of 30,     30 of 30,
                                 18 of 20      18 of 20      17 of 20      17 of 20
power, partition                 47.9 mW       48.2 mW       47.6 mW       47.7 mW
power, tile                      259.0 mW      260.1 mW      257.6 mW      258.4 mW
partition clock latency          272 ps        258 ps        257 ps        258 ps
partition clock skew             28.7 ps       22.0 ps       27.1 ps       32.8 ps
partition drop, VDD and VSS      0.46%, 0.59%  0.47%, 0.62%                0.47%, 0.60%
top drop, VDD and VSS            1.01%, 0.99%  1.06%, 0.99%                1.04%, 0.92%
summed drop, VDD and VSS         1.19%, 1.35%  1.21%, 1.38%  1.11%, 1.37%  1.20%, 1.35%
================================ ============= ============= ============= =============

A blank cell of release 1.1 is a figure that was not compared, and a blank
cell at 2 a figure that the README does not give at 2.

Release 2.1
-----------

Release 2.1 adds a speed grade: release 2.0's function at ``LOOKAHEAD`` 5
with ``core_clk`` at 888.889 ps (1.125 GHz) at SS, 0.63 V, 100 C. Eight
cycles to the macro take 7.1 ns, and a port moves 36 GB/s against the
link's 32 GB/s. Every other figure of the requirements holds. The base at 5
and the derivative at 2 stay at 1.0625 GHz.

First part: the 1.125 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The constraints read the period of ``core_clk`` from the configuration
  (``CORE_PERIOD_NS``, given by each sign-off configuration and taken by
  make from the design description), so one file per mode and level serves
  every grade. The hand-off writes the period into its copy of the
  constraints.
- The grade's levels are ``arb_port_fast`` and ``arb_tile_fast``, with the
  locked limits signoff/arb_port_fast.limits.toml and
  signoff/arb_tile_fast.limits.toml, the configurations
  signoff/arb_port_fast.toml and signoff/arb_tile_fast.toml, and the design
  descriptions designs/arb_port_fast.json and design_fast.json, which run
  every bench run of the base with ``+period_ns=0.888889``.
- The bench's throttle bar is now the link's bytes per 1,000 core cycles
  less 318: 29,800 at 941.176 ps and 28,126 at 888.889 ps. The run passes
  at both periods and fails with the port slowed (``make
  throttle-checks``). The testbench is locked from here on, before any
  closure work at the grade.
- ``make release-eq`` proves the partition equal to release 2.0's RTL at 5
  and at 2, and refuses release 1.1's at both (the design review, row
  SG-2).
- Review rows SG-1 to SG-4 are in the design review, the grade's budgets
  in the budget document, and its clocking in the specification.

The first full pass (runs/fast_grade_first_pass.rst), from commit 52f0091,
laid out both levels in release 2.0's outlines, floorplan, pins, grid,
spares and clock structure, with the base's scripts and settings, and ran
their whole sign-off and every own check at 888.889 ps. Both levels ended
SIGNOFF PASS, with every own check, without the release bars:

========================================= ================== ==================
figure                                    base (941.2 ps)    grade (888.9 ps)
========================================= ================== ==================
partition setup SS / hold FF              +34.2 / +16.4 ps   +28.2 / +16.6 ps
tile setup SS / hold FF                   +16.3 / +9.9 ps    +17.4 / +10.6 ps
flat setup SS / hold FF                   +16.0 / +3.5 ps    +15.8 / +10.7 ps
cells, partition synthesized / placed     23,127 / 29,740    23,206 / 29,125
SLVT, partition / tile's own / whole tile 7.1 / 5.4 / 7.0%   10.4 / 3.1 / 9.7%
power_mw, partition / tile                48.2 / 260.1       50.3 / 269.0
macro pins, least SS setup / FF hold      +351.7 / +49.0 ps  +213.9 / +38.9 ps
========================================= ================== ==================

The grade's routed levels are drawn in doc/images/arb_port_fast_layout.png
and doc/images/arb_tile_fast_layout.png, from a rebuild with the committed
scripts whose DEFs equal the signed-off ones. None of the plan's levers was
needed at the first pass. Two ways of putting SLVT on the partition's worst
paths were tried and not kept (the run record, section Levers).

The base at 5 and the derivative at 2, laid out again with the scripts that
now read the period, came out byte-identical to release 2.0, and their whole
sign-off ended SIGNOFF PASS at both levels with every own check (inputs of
commit c8c1d5d).

CI took 20 and 21 minutes in two runs on fresh clones of commits 8f81a29
and 838ee01, with ``HOME`` unset, and 20 steps passed each time. The grade's
bench and the throttle checks add about two minutes of that.

Second part: closure and release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The lock now holds the testbench as well (tb/*.sv as of d1b8675), and
  tb/*.sv did not change in this part.
- The grade's margin work (runs/fast_grade_closure.rst) tried each of two
  levers twice. A step that gave the register files' inputs a padded branch
  of their own before the partition's hold repair (commit 8f27778) cleared
  the free list's hold buffers but left the partition's worst setup lower
  (+18.3 and +25.5 ps against +28.2 ps), and was taken out again (commit
  e45d8ea). SLVT on the tile's counter paths gained only when it ran on the
  routed tile: the grade's tile settings (flow/arb_tile/fast.tcl, read
  through ``TILE_STAGE_SETTINGS``, commit dd64440) swap 145 cells in the
  ECO stage and take the tile from +17.4 to +23.4 ps, with every hold
  figure unchanged.
- The record explains the least SS setup at the macro's ``port_en``, which
  fell by 137.8 ps for a period 52.3 ps shorter: the reset's buffer tree to
  that pin came out 103.2 ps longer in the grade's layout, on a path with
  over 200 ps of slack that no step works on.
- No RTL change was needed, and the RTL stays frozen at commit 8f536bc.
- The tile's scripts changed (a settings file read by every stage, a hook
  in the ECO stage), and so did the tools' make include. The base and the
  derivative read no settings file, and the release run rebuilt them
  byte-identical to release 2.0 at both levels.
- The README was cut to what a reader needs to take the block, and the
  history of releases 1.0 to 2.1 moved into this document.

Release 2.1 is commit 2184c49. Its release run
(runs/signoff_release_2_1.rst), from a clean clone of that commit with an
empty build folder, ran ``make signoff``, ``make signoff-la2`` and ``make
signoff-fast``, each with ``SIGNOFF_RELEASE=1``, and then the three
hand-offs. All six levels ended SIGNOFF PASS with the release bars, and
every own check passed, the proof against release 2.0's RTL at 5 and 2
among them. The base's and the derivative's DEFs are byte-identical to
release 2.0's, and the grade's to its recorded run. The three hand-offs
were built from that run and each read back.

========================================= ================== ==================
figure                                    base (941.2 ps)    grade (888.9 ps)
========================================= ================== ==================
partition setup SS / hold FF              +34.2 / +16.4 ps   +28.2 / +16.6 ps
tile setup SS / hold FF                   +16.3 / +9.9 ps    +23.4 / +10.6 ps
flat setup SS / hold FF                   +16.0 / +3.5 ps    +17.3 / +10.7 ps
SLVT, partition / tile's own / whole tile 7.1 / 5.4 / 7.0%   10.4 / 4.4 / 9.9%
power_mw, partition / tile                48.2 / 260.1       50.3 / 269.0
macro pins, least SS setup / FF hold      +351.7 / +49.0 ps  +213.9 / +38.9 ps
summed drop, VDD / VSS                    1.21 / 1.38%       1.17 / 1.35%
sign-off checks, partition / tile         29 / 30            29 / 30
========================================= ================== ==================

The derivative's figures are release 2.0's (+44.7 and +26.1 ps setup, flat
+28.6 / +11.9 ps). CI passed 20 of 20 steps on a fresh clone of commit
2184c49 with ``HOME`` unset, in 22 minutes beside the release run.

Release 2.1 leaves nothing in signoff/pending. It lists as known limits the
grade's partition paths that move between layouts, the crossbar inputs that
now set the grade's tile, and the reset path behind the least SS setup at
the macro's pins (runs/fast_grade_closure.rst).

Release 2.2
-----------

Release 2.2 refuses a write to ID (0x000) or STATUS (0x004). Such a write
now ends with the two-cycle ERROR response of a refused access and changes
nothing, where release 2.1 accepted it with OKAY (the interface
specification, section Registers). It is refused in the address phase, so
it never reaches the register bridge. Reads of ID and STATUS and every other
access are unchanged. The change is a metal-only ECO on the routed tile of
each configuration, ``arb_tile``, ``arb_tile_la2`` and ``arb_tile_fast``,
made with the tile's spare gates. The partitions do not change.

The rule for ECOs holds. rtl/, tb/ and the flow scripts are release 2.1's,
and make rebuilds release 2.1's databases from them. The change to
``ahb_slave`` (one term of ``refused``, ``ahb_hwrite & (ahb_haddr[11:3] ==
0)``) and to the bench's register test are patches in eco/ro_write/, which
make applies to a copy in build/ro_write/src. The ECO's bench checks both
writes, their wait states and the transfers that must behave as before
(IDLE and BUSY, ``ahb_hready`` low, the second cycle of an ERROR, a core in
reset), and release 2.1's ``ahb_slave`` fails it on each write (the
verification plan, section Read-only write ECO).

The ECO stage runs after ``7_eco`` (``make eco-ro-write-tile``, with
``la2-`` and ``fast-``). It reads one change file, eco/ro_write/change.txt,
which names ten gates by function in terms of the ports' buffered nets, so
that one file serves all three netlists. The term gates the buffered
``ahb_hsize[1]``, which only the refused decode reads:

- four NOR2 find ``haddr[11:4]`` low in pairs, two NAND2 and an AOI22 with
  its pairs joined make their AND;
- a NAND2 joins ``ahb_hwrite``, an OAI22 and an INV gate ``hsize[1]`` with
  that term and ``haddr[3]``, and the inverter's output takes the old net's
  load.

The stage took the ten gates from the groups ``spare_07`` and ``spare_05``,
17.5 and 20.9 um from the slave's registers in the base, and the same
spares in every configuration. It lifted dont_touch on them and on their
tie nets, made the edits, kept the tie nets again, and routed the 23
changed nets (10 made, 11 buffered port nets, 2 tie nets) with every other
net held as special wiring, up to M5. No cell was added, removed, resized
or moved. The changed shapes lie on M1 to M5 and their vias, so the ECO
levels keep V5 and M6 to M9, with the base layers, the placement, the pins
and the clock tree. The clock arrival at the four partitions' clock pins and
the macro's changed by less than 0.02 ps in the derivative and the grade.
In the base it rose by 1.9 ps at SS and 0.9 ps at FF at all five pins
alike, because the new route of the buffered ``ahb_hsize[1]`` runs beside
the ``core_clk`` port's net and couples 0.5 fF to it, ahead of the whole
tree.

Each configuration has an ECO level of its own (signoff/arb_tile_ro_write.toml,
arb_tile_la2_ro_write.toml and arb_tile_fast_ro_write.toml). It takes its
level's locked limits, the patched copy's design and resynthesized netlist,
the trunk's partition of its configuration, a [frozen] table from the
configuration's ``7_eco`` and goals of no added, removed, resized or moved
cell and at most 23 rerouted nets. ``make signoff``, ``signoff-la2`` and
``signoff-fast`` sign off the ECO level after the trunk's two, with its own
checks, and ``make eco-ro-write-handoff`` builds its hand-off with the
change list in the notes.

Release 2.2 is commit 0dcc8a1. Its release run (runs/signoff_release_2_2.rst),
from a clean clone of that commit with an empty build folder, ran ``make
signoff``, ``make signoff-la2`` and ``make signoff-fast``, each with
``SIGNOFF_RELEASE=1``, and built the three hand-offs of the ECO's tiles,
each with the change list in its notes and read back. All nine levels ended
SIGNOFF PASS with the release bars, and every own check passed. The six
trunk levels' DEFs are byte-identical to release 2.1's, with the same
figures, and each ECO level kept its cell goals at 0 with 23 nets rerouted.

======================== ============================ ============================ ============================
figure                   base, 2.1 / 2.2              derivative, 2.1 / 2.2        grade, 2.1 / 2.2
======================== ============================ ============================ ============================
tile setup SS / hold FF  +16.3 / +9.9, +16.3 / +11.7  +26.1 / +11.8, +26.1 / +11.8 +23.4 / +10.6, +25.1 / +10.6
flat setup SS / hold FF  +16.0 / +3.5, +16.0 / +3.6   +28.6 / +11.9, +28.6 / +11.9 +17.3 / +10.7, +17.3 / +10.7
summed drop VDD / VSS    1.21 / 1.38%, the same       1.20 / 1.35%, the same       1.17 / 1.35%, the same
clock at the partitions  +1.9 ps SS, +0.9 ps FF       within 0.02 ps               within 0.02 ps
sign-off checks, tile    30, 31 with the frozen check 30, 31                       30, 31
======================== ============================ ============================ ============================

The base tile's hold rises because its release 2.1 worst path, from
``ahb_hwrite``, runs through the buffered net that now also drives one of
the ECO's gates. The grade's tile setup rises because sign-off now takes the
input budget of ``xb1_valid`` from another register's clock, 1.7 ps
earlier, on the same path. CI passed 23 of 23 steps on a fresh clone of
commit 0dcc8a1 with ``HOME`` unset, in 30 minutes beside the release run.
Release 2.2 leaves nothing in signoff/pending.

Release 2.3
-----------

Release 2.3 changes no RTL, constraint, flow script or locked limit, and its
nine levels are release 2.2's. It corrects the documents that chip
integration takes and lists a requirement that the design misses.

The interface specification, the integration notes and the specification
now say what the design does at eleven points:

- the CRC's bit order (input reflected, output not) and its check value
  0xA0636704226C4566;
- that a refused access ends with the two-cycle ERROR response and no wait
  state, and which accesses around a core reset can end either way;
- the age of a class whose credit adds at the clearing edge, the reset
  values of the round-robin pointers, the meaning of a threshold or a
  timeout of 0, and the edge at which each ``cfg_*`` setting acts;
- idle cycles between the beats of a message, and when ``sts_stall`` counts
  a message discarded at a link-down;
- what a link-down does to the receive credits, and what the crossbar and
  the link partner must do for their accounts to agree;
- one rule for ``link_up``: high for at least 64 ``lane_clk`` cycles once
  raised, even if a reset comes sooner, then low for at least 64. The
  bench's macro model lets a reset win, and the verification plan says so.

The bench in tests/rate/ keeps one channel of one partition full of one-
and two-image messages (``make rate-runs``). With that traffic the port
misses one flit in 8 cycles at every ``LOOKAHEAD``, because a flit kind is
wanted only for a landed window entry (the interface specification, section
Pipeline timing). The least rates in 1,000 runs at each value are 31,021
bytes per 1,000 cycles at 2, 31,866 at 3, 31,987 at 4 and 31,994 at 5 and 6
(runs/arb_port_peak_rate.rst). These were the least of random runs, not the
worst that the rules allow: with one class of one-image messages every flit
of release 2.3 takes 9 edges at 2, 3 and 4, which is 28,444 bytes per 1,000
cycles, below the link's 30,118 (release 2.4's failing input, ``make
rate-landed-fails``). The miss was listed and not mended in 2.3. The
sign-off goal is taken from the workload run, which meets
32,000, so signoff/pending stayed empty. In 2.3 ``make rate-check`` ran in
CI and failed if a run at 2 reached 32,000.

Release 2.3 is commit 2a1ca88. Its release run (runs/signoff_release_2_3.rst),
from a clean clone of that commit with an empty build folder, ran ``make
signoff``, ``make signoff-la2`` and ``make signoff-fast``, each with
``SIGNOFF_RELEASE=1``, and built the three hand-offs of the ECO's tiles. All
nine levels ended SIGNOFF PASS with the release bars on DEFs byte-identical
to release 2.2's, with the same figures, and every own check passed. CI
passed 25 of 25 steps on a fresh clone of commit a4ff8a4, which differs from
2a1ca88 only in the README and the release history. Release 2.3 leaves
nothing in signoff/pending.

Release 2.4
-----------

Release 2.4 changes frozen RTL for the requirement that each port move one
flit in 8 cycles at every ``LOOKAHEAD`` from 2 to 6 ("peak rate holds"),
which release 2.3 missed with one channel of small messages. It lays out
all nine levels again.

The RTL change (commit b3e5621) is in the partition's slot arbiter and
window. Rule 2 of the pack rules now wants a flit kind, on a chain of
flits, for any class that holds a link-partner credit and a message whose
header is not yet placed, whether that message's window entry has landed,
is in flight or is still to be read. The chain begins at the decision of
beat 7 and lasts over boundaries without a start while such a class is
left. A flit at an idle port still starts on a landed entry, so the idle
latency (7 edges) and the idle port's use of slots 0 and 1 are unchanged.
The reference model, eight expected-flit files of the directed cases, the
Murphi pipeline model and the model tests take the same rule. The
busy latency at an .io weight of 0 falls from 14 to 12 edges in the model;
the workload's slot fill falls by 3 points, to 72% at 5 and 70% at 2.

The peak-rate bench gained a traffic of one-image messages of one class
(``+one_class``). With the chain, 1,000 seeds of each traffic at each value
carry 32,000 bytes per 1,000 cycles with no late start
(runs/arb_port_peak_rate.rst). ``make rate-check`` in CI now requires every
run to carry 32,000, and ``make rate-landed-fails`` requires release 2.3's
rule (tests/kind_landed_only.patch on a copy of rtl/) to miss in every run:
28,445 with one class at 2, 3 and 4, and 31,251 to 31,942 with the mixed
traffic at 2 and 3.

The layout needed two changes of its own:

- The tile, synthesized on the new partition's views, put the partitions'
  ``core_rst_n`` pins on one inverter with 98 of the top's own reset gates,
  a net that the flow keeps from repair, and missed setup by 83 ps at global
  route. Placement now clones that driver for the four pins (commit 43dee7c,
  runs/arb_tile_reset_clone.rst).
- The derivative's partition left the detailed route at 150 to 200
  violations near the record SRAMs' pins, at the CRC region's north edge.
  The derivative's settings (flow/arb_port/la2.tcl) stop that region 4.8 um
  short of the SRAMs (commit 5129aa5).

``make release-eq`` now proves the partition equal to release 2.4's RTL at
5 and at 2, and refuses that RTL with release 1.1's credit-return rule.

The read-only write ECO was made again on each new tile by the same stage.
In the base tile the nets that it taps reach M7, so that level keeps V7 to
M9 (commit ccdf1e4); the derivative's and the grade's keep V5 to M9 as
before.

The interface specification's section Registers now also names an access
still in progress when ``core_rst_n`` is asserted among those that can end
either way.

Release 2.4 is commit 1e5eb5e. Its sign-off runs are in
runs/signoff_2_4.rst. All nine levels ended SIGNOFF PASS in whole sign-off
runs with ``--record``: the base and the grade in a fresh clone of commit
5129aa5, the derivative in the main build on the design files of that
commit, with DEFs
byte-identical to the ones that the clone built later. Every own check of
the three targets passed, release-eq among them. All nine levels then ended
SIGNOFF PASS again with the release bars (``--release``, 29, 30 and 31
checks), on commit e0c6bb3, whose files differ from the release's only in
documents. The three hand-offs of the ECO's tiles were built and read back.
CI passed 26 of 26 steps on a fresh clone of commit e413795 with ``HOME``
unset, in 26 minutes; the later commits change only the README, the
release history and the sign-off record. Release 2.4 leaves nothing in
signoff/pending.
