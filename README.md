# Bandama-ARB

Bandama-ARB is the transmit arbiter and 256-byte flit packer of one
four-port tile of a CXL switch, in ASAP7 at 1.0625 GHz, with a speed
grade at 1.125 GHz under way. Each port takes
messages from the switch crossbar, queues them by channel (.io, .cache,
.mem) in SRAM, packs them into flits with a header, a credit-return field
and a CRC-64, and hands the flits, 32 bytes a cycle, to the PHY team's
logical-PHY macro. The tile places one hardened port partition (`arb_port`,
15 SRAMs) four times around a spine that holds the stations, the macro
interface and an AHB-Lite register slave (`arb_tile`).

![Routed tile arb_tile: four partitions, the spine and the macro at the south edge; the olive boxes over the spine are the spare groups](doc/images/arb_tile_layout.png)

The routed partition, with its 20 spare groups as olive boxes, is in
doc/images/arb_port_layout.png. Both pictures were drawn (commit 530004d)
from the layouts at `LOOKAHEAD` = 5 that the release run rebuilt with the
same figures.

Status: release 2.0, the second base, is commit ff415f4. The
credit-return rule of release 1.2 is in the RTL at both `LOOKAHEAD`
values, and both levels carry spare cells for later fixes in metal alone
(see Release 2.0). Its release run, from a clean clone with an empty build
folder and the release bars, ended SIGNOFF PASS at both levels at 5 and at
2, and every own check passed. No item is open in signoff/pending. The
figures of the tables below come from that run (runs/signoff_release_2_0.rst),
with release 1.1's in brackets. A figure marked *estimate* rests on the
register files' typical-only views or on the partition's abstract, as the
row says.

Release 2.1 adds a speed grade, the same function at `LOOKAHEAD` 5 with
`core_clk` at 1.125 GHz. Its first part has landed: the bench follows the
core period, the grade has its configuration, and its first full pass,
from commit 52f0091, ended SIGNOFF PASS at both levels with every own
check. It was not run with the release bars, and the grade is not released
(section Release 2.1, first part). The base at 5 and the derivative at 2,
laid out again with the scripts that now read the period, came out
byte-identical to release 2.0, and their whole sign-off ended SIGNOFF PASS at
both levels with every own check (inputs of commit c8c1d5d).

## Targets and results

At `LOOKAHEAD` = 5:

| target | required | measured (release 1.1) | from |
|---|---|---|---|
| credit-return rule | a due class first | case due_class_first passes; release 1.1's rule and a request of the due classes alone fail | bench, `make rule-released-fails`, `make rule-request-fails` |
| core clock at SS, 0.63 V, 100 C | 941.176 ps | partition +34.2 ps (+21.0), top +16.3 ps (+15.3) routed (*estimate*: register files typical-only; the top's on the partition's abstract) | sign-off slack |
| hold at FF | met | partition +16.4 ps (+16.2), top +9.9 ps (+12.4) routed (*estimate*, as above) | sign-off slack |
| flat timing, four placements | met | setup +16.0 ps (+13.0) at SS, hold +3.5 ps (+12.5) at FF, 0 failing endpoints (*estimate*: register files typical-only) | `make own-flat-timing` |
| partition size | about 23,000 cells | 23,127 (23,319) synthesized, 29,740 (29,064) placed | sign-off size and placement |
| top's own size | about 14,000 cells | 5,624 (5,599) synthesized; 10,696 (10,832) placed with port buffers, scan, spares and taps; 98,088 (98,831) logic cells in all levels | sign-off size |
| spare cells | 20 groups in the partition, 8 in the top | 220 cells in each partition, 88 in the top (6 flops on `core_clk`, 2 on `fab_clk`); farthest standard cell from a spare of each function 34.4 um in the partition (bound 36 um), 274.3 um in the tile (bound 290 um) | floorplan checks, spare part |
| partition utilization | 54%, under 54% at placement | 53.6% (53.4%) placed, 55.4% (54.8%) routed (cells, taps and SRAMs over the core) | floorplan check, sign-off figures |
| die area | at most 12,920 um² partition, 70,950 um² tile | partition 122.040 x 105.840 um (12,917 um²), tile 619.704 x 114.480 um (70,944 um²), both as in 1.1 | sign-off goal die_area_um2 |
| floorplan of the tile | halo, channels, orientations, pin edges, layers, spares | every part passes; channels 8.424 um, no cell in the halo, no wire below M7 over the macro | `make own-tile-floorplan` |
| SLVT share | at most 28% | partition 7.1% (2.6%), top 5.4% (2.6%), tile 7.0% (2.6%) | `make own-vt` |
| router violations, DRC, LVS | 0, stock-block classes only | 0 at both levels; DRC and LVS pass at both levels | sign-off routing, drc, lvs |
| macro pins at SS and FF | data sheet, earliest output 0 ps at FF | setup and hold met, worst 49.0 ps (38.0 ps) | `make own-macro-pins` |
| throughput | 32,000 bytes per 1,000 cycles | 32,000 | bench run workload, sign-off goal |
| idle latency | at most 8 cycles | 7 (from the descriptor read to the macro's capture of the header beat) | bench run idle_latency, sign-off goal |
| busy latency | stated | 14 | bench run busy_latency |
| slot fill | reported | 75% | bench run workload |
| coverage | 90% lines and branches | partition 99.7% and 99.2%, tile 99.8% and 99.4% | sign-off coverage |
| mutants | sign-off's bars | partition 28 of 30 and 20 of 20, tile 30 of 30 and 18 of 20 (as in 1.1) | sign-off mutants |
| power | reported | partition 48.2 mW (47.9), tile 260.1 mW (259.0) (*estimate*) | sign-off power_mw |
| partition clock latency and skew | reported | 258 ps (272) and 22.0 ps (28.7) | sign-off clocks |
| static IR drop, partition share | 0.8% | VDD 0.47%, VSS 0.62% (0.46% and 0.59%) (*estimate*: register files at the limits' power) | sign-off ir |
| static IR drop, top share | 1.7% | 1.06% VDD and 0.99% VSS (1.01% and 0.99%) at the worst top cell (*estimate*: the partitions' current from their abstract's pins and their own run's power) | sign-off ir |
| summed drop of both levels | 2.5% | 1.21% VDD and 1.38% VSS (1.19% and 1.35%) at the worst partition cell; 0.31% and 0.60% at the macro's pins (*estimate*, as above) | `make own-ir-sum` |
| netlist against release 1.2's patched RTL | equal | proved equal; release 1.1's RTL refused | `make release-eq`, `make release-eq-fails` |
| sign-off | SIGNOFF PASS at both levels with the release bars | partition SIGNOFF PASS (29 checks); tile SIGNOFF PASS (30 checks) | build/signoff/NAME/report.json, runs/signoff.csv |

At `LOOKAHEAD` = 2, the derivative, in the same outlines:

| target | required | measured (release 1.1) | from |
|---|---|---|---|
| credit-return rule | a due class first | case due_class_first passes | bench |
| core clock at SS | 941.176 ps | partition +44.7 ps (+38.1), top +26.1 ps (+25.8) routed (*estimate*, as at 5) | sign-off slack |
| hold at FF | met | partition +17.6 ps (+17.1), top +11.8 ps (+13.9) routed (*estimate*, as at 5) | sign-off slack |
| flat timing, four placements | met | setup +28.6 ps (+23.9) at SS, hold +11.9 ps (+14.3) at FF, 0 failing endpoints (*estimate*) | `make la2-own-flat-timing` |
| partition size | about 23,000 cells, `LOOKAHEAD` 2 to 6 accepted | 22,686 (22,422) synthesized; 28,134 (27,805) placed | sign-off size and placement |
| top's own size | reported | 5,610 synthesized, 11,148 placed; 96,310 logic cells in all levels | sign-off size |
| spare cells | as at 5 | as at 5; farthest standard cell 34.2 um from a spare of each function in the partition (bound 36 um), 275.0 um in the tile (bound 290 um) | floorplan checks, spare part |
| partition utilization | 54%, under 54% at placement | 52.4% placed, 53.6% (53.3%) routed | floorplan check, sign-off figures |
| partition budgets | the budget document's | met at both corners and in both modes | sign-off slack, doc/budgets.rst |
| floorplan of the tile | as at 5 | every part passes | `make la2-own-tile-floorplan` |
| SLVT share | at most 28% | partition 4.9% (2.2%), top 5.0% (4.6%), tile 4.9% (2.4%) | `make la2-own-vt` |
| macro pins at SS and FF | data sheet | met, worst 40.9 ps (55.0 ps) | `make la2-own-macro-pins` |
| throughput | 32,000 bytes per 1,000 cycles | 32,000 | bench run workload |
| idle latency | at most 8 cycles | 7 | bench run idle_latency |
| slot fill | drops at 2 | 73%, against 75% at 5 | bench run workload at each value |
| coverage | 90% lines and branches | partition 100% and 99.6%, tile 100% and 99.7% | sign-off coverage |
| mutants | sign-off's bars | partition 29 of 30 and 20 of 20, tile 30 of 30 and 17 of 20 (30 of 30 and 17 of 20) | sign-off mutants |
| power | reported | partition 47.7 mW (47.6), tile 258.4 mW (257.6) (*estimate*) | sign-off power_mw |
| partition clock latency and skew | reported | 258 ps (257) and 32.8 ps (27.1) | sign-off clocks |
| static IR drop | 0.8% partition, 1.7% top, 2.5% summed | partition 0.47% and 0.60%, top 1.04% and 0.92%, summed 1.20% VDD and 1.35% VSS (1.11% and 1.37%) (*estimate*) | sign-off ir, `make la2-own-ir-sum` |
| sign-off | SIGNOFF PASS at both levels with the release bars | partition SIGNOFF PASS (29 checks); tile SIGNOFF PASS (30 checks) | build/la2/signoff/NAME/report.json, runs/signoff.csv |

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model and
directed cases (model/, tests/cases/), the Murphi models (`make model`,
`make model-fails`), the full RTL of both levels (rtl/) with the window
rotation at `LOOKAHEAD` = 2 and the credit-return rule with due classes
first, the self-checking testbench (tb/, twelve runs at 5 and at 2), the
message queue's unit test (tests/unit/), constraints by mode
(constraints/), the flow of both levels to GDS with the tile's ECO stage and
the spare cells of both levels (flow/, tools/), the derivative at 2 built
and signed off by the same flow, the project's own checks (scripts/), the
hand-off views (`make handoff`, `make la2-handoff`), the integration notes
(doc/integration.rst), and CI with the bench at both values and at the
1.125 GHz grade's period, the throttle run at both periods and with the
port slowed, coverage and mutants of both levels at 5, the rule's failing
inputs and the partition's spare check. CI took 20 and 21 minutes in two
runs on fresh clones of commits 8f81a29 and 838ee01, with HOME unset (20
steps passed each time); the grade's bench and the throttle checks add about
two minutes of that. The tile's drop was closed at its cause
(runs/arb_tile_drop_closure.rst): the partition's abstract carries its
supply pins at the landings of the top's grid, M8 and M9 carry 2.0 um straps
every 7.2 um, and the tile is fed from a regular bump array and the macro's
own pads, which are the tile's assumption (doc/floorplan_tile.rst, sections
Feed points and Sizing). Release 2.0 closed every item of its plan
(Release 2.0 below). The RTL is frozen again at commit 8f536bc, with the
bench passing at both values.

Open: nothing in signoff/pending. The 1.125 GHz grade has had its first
full pass only; its closure work and release run are the next part. The tile at 2, open until commit
a5d4c61, closed when the placement script put the spine's edge buffers on
their own sites (runs/release_2_0.rst, section The edge buffer of tx_valid).

Known limits, each written down where it belongs:

- Flat hold at FF at 5 is +3.5 ps (release 1.1: +12.5 ps), on paths from
  the crossbar's inputs into the partitions' ingress registers. It is met,
  with a thin margin.
- The partition's mutant that holds the queue's `cell_left` at 1 on a write
  survives the bench at 5 and at 2. It matters only when a half is written
  again at the next edge after its last free cell, which needs 65 images of
  one half held or credited against a limit of 64, so no stimulus within the
  credits shows it. The queue's unit test, which drives the queue directly,
  catches it (doc/verification.rst).
- The tile's draw keeps survivors that no test can show: the reset of
  `beat_loaded` and `beat_sop` stuck at 1 in `ingress` at both values, and
  at 2 the queue's tail update on a removal, which writes the value already
  there whenever it acts; sign-off's proof of that did not finish in its
  time (doc/verification.rst, Coverage and mutants at LOOKAHEAD 2).
- At 2 a channel that carries only messages of one or two images can leave
  its window empty at a flit boundary, so the next flit starts one edge
  late: 31,914 bytes per 1,000 cycles in the bench's `+test=weights
  +seed=23`, which is not a sign-off run, against the link's 30,118. The
  workload run meets 32,000 (the interface specification, section Pipeline
  timing).
- The idle latency of 8 cycles or less holds for a message that reaches an
  idle port and an idle queue, as the requirements state it. At 2 a message
  that joins a queue holding other messages can wait longer for its read
  (9 edges in the interface specification's example).
- Of the five directed cases asked for at 2, "removal of an entry whose
  read was sampled at the edge before" cannot occur: that read has just
  moved the round-robin pointer past the entry's class, so the other entry
  is always removed. The Murphi model asserts this. removal_read_in_flight
  removes an entry beside another whose read was sampled at the edge before.
- The lane outputs of the macro keep 230 ps as their earliest change in
  every view, as the data sheet gives only the latest; the PHY team must
  state an earlier one (doc/integration.rst, PHY team obligations).
- The tile's floorplan check runs in `make signoff` and not in CI, because
  CI places only the partition.

## Release 1.0

Release 1.0 is commit 7b20628 on main, and its run record is commit df92fd7.
The repository has no tag for it. It contains the RTL of both levels,
the testbench, the reference model, the constraints, the flow that builds
both levels to GDS with the tile's ECO stage, the sign-off configurations and
the project's checks, and the documents for integration. The views that
chip integration takes are built from it by `make handoff`; none of them is
committed.

The release run is `make signoff` from a clean clone of commit 7b20628,
with an empty build folder, followed by `signoff run --release` at both
levels. It ended "both levels SIGNOFF PASS and every own check passed", and
both release runs ended SIGNOFF PASS (runs/signoff_release.rst). Every figure
in the README's table of that release was compared with that run and
agrees. `make handoff`
built and read back every view in the same clone. No item is open; the known
limits above stay as written.

RTL freeze: the RTL of release 1.0 was frozen at commit a4884ec. Release
1.1 changes frozen RTL (rtl/port/window.sv, msg_queue.sv, lookahead.sv,
slot_arbiter.sv and arb_port.sv), because the requirements accept
`LOOKAHEAD` from 2 to 6 and release 1.0 supported only 3 to 6 (design
review, row R2-2). Every change of logic sits under a `LOOKAHEAD == 2`
generate, and the partition's netlist at 5 is identical to release 1.0's
and proved equal to it by the equivalence checker (`make release-eq`,
tools/notes_release_eq.rst). The tile's RTL has not changed. The RTL is
frozen again at commit f2d3917.

## Release 1.1

Release 1.1 adds the derivative at `LOOKAHEAD` = 2, in which the
look-ahead window rotates: when both places of a channel's window hold
entries whose classes have no link-partner credit, a class with a credit
and a queued message replaces one of them, and the removed message goes
back to the front of its class list (the interface specification, section
Pipeline timing, rule 2). The released configuration stays at 5 and is
unchanged. The release adds:

- the rotation in the RTL, under `LOOKAHEAD == 2` generates, and the proof
  that the netlist at 5 equals release 1.0's;
- the rules at 2 in the specification and the interface, review rows WR-1
  to WR-3 (doc/design_review.rst), and a Murphi model of the window at 2
  with its list pointers, which `make model-fails` shows finding ten
  planted faults, release 1.0's rule at 2 among them;
- the reference model at 2, timed directed cases with expected flits at 2
  and 5, and the bench at 2, which CI runs beside the bench at 5;
- signoff/arb_port_la2.toml and signoff/arb_tile_la2.toml, built by `make
  signoff-la2` into build/la2 in release 1.0's outlines
  (runs/la2_derivative.rst);
- `make python-packages`, release 1.0 named by its commit, and the macro's
  pads stated as the tile's assumption in the tile's floorplan and the
  integration notes.

The layout of the tile changed once for both values: M6 is blocked over the
whole macro, because the router had run a scan link along the macro's north
edge at 2, which the tile's floorplan check refused (runs/la2_derivative.rst).

Release 1.1 is commit 87e2559. Its release run (runs/signoff_release_1_1.rst)
was `make signoff SIGNOFF_RELEASE=1` and `make signoff-la2
SIGNOFF_RELEASE=1`, each from a clean clone with an empty build folder, so
that each level's whole sign-off ran with the release bars:

- at 5, from commit 0cb049d, which differs from 87e2559 only in the recorded
  figures of the tile at 2: `arb_port` SIGNOFF PASS (29 checks), `arb_tile`
  SIGNOFF PASS (30 checks), and every own check passed, the proof against
  release 1.0 among them;
- at 2, from commit 87e2559: `arb_port_la2` SIGNOFF PASS (29 checks), `arb_tile_la2` SIGNOFF PASS (30 checks), and every own check that takes a build passed.

The README's tables of release 1.1 were taken from these runs; their
figures stand in brackets in the tables above. The hand-off
views were not built again for 1.1.

## Release 1.2

Release 1.2 changes the rule by which a flit's credit-return field picks
its class, at `LOOKAHEAD` = 5, as an ECO on release 1.1's routed layouts.
The rule before and after (the interface specification, Pack rules, rule 9):

- release 1.1: round robin over every class that holds credits, so a class
  that reaches `cfg_crd_threshold` waits behind all of them;
- release 1.2: while any class's return is due, round robin over the due
  classes only; while none is due, over the classes that hold credits, as
  before. The pointer, the clear and the field's timing are unchanged.

rtl/ and the flow scripts of release 1.1 are unchanged, and make still
rebuilds the released databases from them. The RTL, model, case and
testbench changes are patches in eco/crd_due/ that `make eco-crd-due-src`
applies to a copy in the build folder. The RTL registers the nine per-class
due terms as `due_class` beside `due`, and the pick's request is that vector
while `due` is set. The derivative at `LOOKAHEAD` = 2 does not take the ECO
in this release and stays as released in 1.1.

The failing case: classes 0, 1, 2, 4, 5, 6, 8 and 9 hold one credit each,
none due, with the pointer at class 0, and class 10 then reaches the
threshold. On release 1.1's RTL the next flit returns class 0, and class 10
goes out in the ninth field, 64 edges later
(`BENCH FAIL case due_class_first: port 0 flit 0 byte 240 is 10, expected
0a`, eco/crd_due/released_fails.txt). With the ECO the first field returns
class 10.

The ECO stage (`make eco-crd-due`) found the nine terms by function in the
routed netlist (seven as nets, two merged into `due`'s gate and rebuilt),
added 49 cells in free sites with every start cell locked, moved none, and
rerouted 123 nets, routed with every other net held and spliced in. The
tile's database is unchanged, and its abstract of the partition equals
release 1.1's byte for byte.

| slack | release 1.1 | release 1.2 |
|---|---|---|
| partition setup at SS | +21.0 ps | +21.0 ps |
| partition hold at FF | +16.2 ps | +16.9 ps |
| tile setup at SS | +15.3 ps | +8.3 ps |
| tile hold at FF | +12.4 ps | +12.4 ps |
| flat setup at SS | +13.0 ps | +12.3 ps |
| flat hold at FF | +12.5 ps | +12.5 ps |

The tile's setup falls because the partition's `sts_flit` output, which
feeds the tile's flit counter, now comes 7 ps later in the partition's
views (a clock leaf that the new registers joined).

Release 1.2 is commit 4461336. Its release run (runs/signoff_release_1_2.rst)
was `make signoff SIGNOFF_RELEASE=1` from a clean clone with an empty build
folder, after `make python-packages`, in 79 minutes:

- `arb_port` SIGNOFF PASS (29 checks) and `arb_tile` SIGNOFF PASS (30
  checks), with release 1.1's figures, and every own check of the released
  levels passed, the proof against release 1.0 among them;
- `arb_port_crd_due` SIGNOFF FAIL on equivalence alone (29 checks passed)
  and `arb_tile_crd_due` SIGNOFF FAIL on its check of the levels alone (30
  passed). Under the release bars nothing may be open; without them the
  whole runs of both ended SIGNOFF OPEN on these pending items;
- every own check of the ECO passed, eqcheck's proof of the ECO's netlist
  and every check on the patched tile among them.

`make handoff` built and read back the views of the released configuration
in build/handoff and of the ECO's in build/crd_due/handoff, in the build
folder of the whole runs. The ECO of release 1.2 is therefore not signed
off. The figures of this section agree with the release run.

The ECO's patches, scripts, sign-off configurations and make targets are no
longer on the trunk, whose RTL holds the rule. To build release 1.2, clone
commit 4461336 and run `make python-packages` and then `make signoff` (with
`SIGNOFF_RELEASE=1` for the release bars) there. Releases 1.0 and 1.1 are
built the same way from commits 7b20628 and 87e2559, with `make signoff` and
`make signoff-la2`.

## Release 2.0

Release 2.0 is the second base. It brings release 1.2's rule into the RTL
at both values, so that the newest function is laid out and signed off from
its own RTL, and it adds spare cells at both levels, so that a later fix can
keep the base layers. It supersedes 1.x on the trunk, and keeps release
1.1's outlines, pins, floorplan, grid, clocks, budgets and scan.

- rtl/port/crd_return.sv registers `due_class` beside `due`, with the same
  reset, and requests `due ? due_class : holds`. This changes frozen RTL
  because release 1.1's rule fails the case `due_class_first` (design
  review, CR rows); the model, the case, its flits at 2 and 5 and the bench
  are release 1.2's patches applied exactly. `make release-eq` proves the
  partition's netlist at 5 equal to release 1.2's patched RTL, rebuilt from
  commit 4461336, and `make release-eq-fails` shows the proof refusing
  release 1.1's RTL.
- The partition has 20 groups of eleven spare cells on a 20.34 x 21.06 um
  lattice, the top 8 groups over the spine and the strip above it, two of
  them on `fab_clk` near the AHB-Lite slave (doc/floorplan_port.rst and
  doc/floorplan_tile.rst, sections Spare cells; doc/integration.rst, section
  Spare cells). The floorplan checks hold them (scripts/check_spares.py).
- Review rows SB-1 to SB-6 are in doc/design_review.rst.
- The tile's placement puts each of the spine's 594 edge buffers on the
  free site nearest its pin before the rest is legalized. Before, a few
  went 10 to 43 um off, and at 2 one of them made the tile miss setup at
  global route by 32.9 ps (runs/release_2_0.rst).
- The case rotation_port3 catches a mutant of the tile's draw at 2 that no
  case reached (doc/verification.rst).

The layouts were made again at both values and judged at placement and
global route first (runs/release_2_0.rst, runs/runs.csv). The release run
(runs/signoff_release_2_0.rst) was `make signoff SIGNOFF_RELEASE=1` and
then `make signoff-la2 SIGNOFF_RELEASE=1`, from a clean clone of commit
ff415f4 with an empty build folder, after `make python-packages`:

- at 5: `arb_port` SIGNOFF PASS (29 checks) and `arb_tile` SIGNOFF PASS (30
  checks), and every own check passed, the proof against release 1.2's
  patched RTL, the spare checks and each check's failing input among them;
- at 2: `arb_port_la2` SIGNOFF PASS (29 checks) and `arb_tile_la2`
  SIGNOFF PASS (30 checks), and every own check that takes a build passed.

In the same clone, `make handoff` and `make la2-handoff` built the
hand-off views of both configurations (26 files each) and read every view
back. The figures of the tables above were taken from the release run. The
RTL stays frozen at commit 8f536bc; release 2.0 is built again by `make
signoff` and `make signoff-la2` from commit ff415f4.

## Release 2.1, first part: the 1.125 GHz grade

The grade is release 2.0's function at `LOOKAHEAD` 5 with `core_clk` at
888.889 ps (1.125 GHz) at SS, 0.63 V, 100 C. Eight cycles to the macro take
7.1 ns, and a port moves 36 GB/s against the link's 32 GB/s. Every other
figure of the requirements holds. The base at 5 and the derivative at 2 stay
at 1.0625 GHz.

- The constraints read the period of `core_clk` from the configuration
  (`CORE_PERIOD_NS`, given by each sign-off configuration and taken by make
  from the design description), so one file per mode and level serves every
  grade. The hand-off writes the period into its copy of the constraints.
- The grade's levels are `arb_port_fast` and `arb_tile_fast`, with the
  locked limits signoff/arb_port_fast.limits.toml and
  signoff/arb_tile_fast.limits.toml, the configurations
  signoff/arb_port_fast.toml and signoff/arb_tile_fast.toml, and the design
  descriptions designs/arb_port_fast.json and design_fast.json, which run
  every bench run of the base with `+period_ns=0.888889`.
- The bench's throttle bar is now the link's bytes per 1,000 core cycles
  less 318: 29,800 at 941.176 ps and 28,126 at 888.889 ps. The run passes at
  both periods and fails with the port slowed (`make throttle-checks`). The
  testbench is locked from here on, before any closure work at the grade.
- `make release-eq` proves the partition equal to release 2.0's RTL at 5 and
  at 2, and refuses release 1.1's at both (review row SG-2).
- Review rows SG-1 to SG-4 are in doc/design_review.rst, the grade's budgets
  in doc/budgets.rst, and its clocking in doc/specification.rst.

The first full pass (runs/fast_grade_first_pass.rst) laid out both levels in
release 2.0's outlines, floorplan, pins, grid, spares and clock structure,
with the base's scripts and settings, and ran their whole sign-off and every
own check at 888.889 ps. Both levels ended SIGNOFF PASS, without the release
bars:

| figure | base (941.2 ps) | grade (888.9 ps) |
|---|---|---|
| partition setup SS / hold FF | +34.2 / +16.4 ps | +28.2 / +16.6 ps |
| tile setup SS / hold FF | +16.3 / +9.9 ps | +17.4 / +10.6 ps |
| flat setup SS / hold FF | +16.0 / +3.5 ps | +15.8 / +10.7 ps |
| cells, partition synthesized / placed | 23,127 / 29,740 | 23,206 / 29,125 |
| SLVT, partition / tile's own / whole tile | 7.1 / 5.4 / 7.0% | 10.4 / 3.1 / 9.7% |
| power_mw, partition / tile | 48.2 / 260.1 | 50.3 / 269.0 |
| macro pins, least SS setup / FF hold | +351.7 / +49.0 ps | +213.9 / +38.9 ps |

The grade's routed levels are drawn in doc/images/arb_port_fast_layout.png
and doc/images/arb_tile_fast_layout.png, from a rebuild with the committed
scripts whose DEFs equal the signed-off ones.

The grade is not released. Its closure work, the base and the derivative
again in the same run, and its release run with the release bars are the
next part. None of the plan's levers was needed at the first pass; two ways
of putting SLVT on the partition's worst paths were tried and not kept (the
run record, section Levers).

## Use

On a new machine, install first the Python packages that the project's
checks and tests import (NumPy, SciPy, pytest and docutils), which CI does
too:

    make python-packages

The test command, which CI runs:

    make ci

`make signoff` rebuilds every level from RTL to GDS, runs the whole
sign-off of the partition and then of the tile, then the project's own
checks (the verdict reader, the queue's unit test, scan shift, X after
reset, SLVT share, macro pins, flat timing, the summed drop, the tile's
floorplan with its spares, the routed partition's spares and chains, the
proof against release 2.0's RTL at 5 and 2, and each check's failing input).
A level passes only on its
`SIGNOFF PASS` line,
and the last lines name each level's verdict and every step that failed.
For a release run, `make signoff SIGNOFF_RELEASE=1` runs each level's
sign-off with `--release` instead, in the same folders.

The 1.125 GHz grade is built the same way from designs/arb_port_fast.json
and design_fast.json into build/fast: `make views-fast`, `make
signoff-fast`, `make fast-handoff`, and `make fast-TARGET` for any other
target. `make signoff SIGNOFF_RECORD=1` (or `signoff-la2`, `signoff-fast`)
writes each level's figures into runs/signoff.csv. `make
signoff-quick-tile-fast` runs the bench at the grade's period, as CI does,
and `make throttle-checks` the throttle run at both periods and with the
port slowed.

The derivative at `LOOKAHEAD` = 2 is built from designs/arb_port_la2.json
and design_la2.json, which set the define `ARB_LOOKAHEAD` to 2, by the same
flow into build/la2, and is signed off by signoff/arb_port_la2.toml and
signoff/arb_tile_la2.toml, which take the locked limits of each level.
`make views-la2` builds both levels of it to GDS, the tile on the
partition's views from build/la2. `make signoff-la2` runs that, the whole
sign-off of both levels and the own checks that take a build (the verdict
reader, scan shift, X after reset, SLVT share, macro pins, flat timing, the
summed drop, the tile's floorplan with its spares, the routed partition's
spares and chains, and the tile spare check's failing inputs), and reads the verdicts as `make
signoff` does. `make la2-TARGET` runs any other target of the flow or of the
checks on the derivative, such as `make la2-port-synth`. `make
signoff-quick-port-la2` and `make signoff-quick-tile-la2` run the bench at
2, as CI does.

`make handoff` builds the hand-off views of both levels into build/handoff
and reads each back once; `make la2-handoff` does the same at 2; `make handoff-fails` shows the read-back refusing
damaged views.

The credit-return rule's failing inputs: `make rule-released-fails` and
`make rule-request-fails` apply each patch of tests/ to a copy of rtl/ and
run the bench, which must fail; CI runs both. The spare check's failing
inputs: `make port-check-spares-fails` and `make tile-check-spares-fails`.

Other targets: `make model` (Murphi models, outside CI) and `make model-fails` (the models' planted faults), `make elaborate` (the partition at every `LOOKAHEAD` from 2 to 6, in CI), `make release-eq` (the netlist at 5 and at 2 against release 2.0's RTL), `make cases`
(expected flits from the reference model), `make unit-test`, `make
port-place` and the stages after it, `make tile-place` to `make tile-eco`, `make port-sources` and `make
tile-sources` (the feed points of both levels from the tile's grid), `make
tile-drop` (the flow's analysis of the tile's grid), `make own-scan own-xcheck
own-vt own-macro-pins own-flat-timing own-ir-sum own-tile-floorplan`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS counts as signed off. It also needs the team's synthesis,
place-and-route, simulation and equivalence tools, named with their
versions in tools/README.rst, and OpenROAD, Verilator, KLayout, Rumur,
Python 3 with pytest, docutils, NumPy and SciPy (`make python-packages`),
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification, interface, budgets, floorplans, verification, models, design review, integration notes |
| rtl/ | SystemVerilog of the partition (rtl/port), the top (rtl/tile) and wrappers (rtl/lib) |
| tb/ | testbench and the macro's behavioural model |
| model/ | Python reference model of one port |
| formal/ | Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, placement, clock tree, routing and ECO scripts |
| tools/ | tool rules, synthesis scripts, equivalence jobs, notes |
| scripts/ | the project's own checks and generators |
| views/ | the macro's views and the register-file models |
| signoff/ | sign-off configurations, locked limits, pending list |
| runs/ | run table and records |
