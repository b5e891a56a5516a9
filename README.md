# Bandama-ARB

Bandama-ARB is the transmit arbiter and 256-byte flit packer of one
four-port tile of a CXL switch, in ASAP7 at 1.0625 GHz. Each port takes
messages from the switch crossbar, queues them by channel (.io, .cache,
.mem) in SRAM, packs them into flits with a header, a credit-return field
and a CRC-64, and hands the flits, 32 bytes a cycle, to the PHY team's
logical-PHY macro. The tile places one hardened port partition (`arb_port`,
15 SRAMs) four times around a spine that holds the stations, the macro
interface and an AHB-Lite register slave (`arb_tile`).

![Routed tile arb_tile: four partitions, the spine and the macro at the south edge](doc/images/arb_tile_layout.png)

The routed partition is in doc/images/arb_port_layout.png.

Status: release 1.1 is signed off. Both levels end SIGNOFF PASS in their
whole sign-off runs with the release bars, at `LOOKAHEAD` = 5 (the released
configuration) and at 2 (the derivative), and every project check passes.
The figures below come from the release run of commit 0cb049d, `make
signoff` and `make signoff-la2` from a clean clone with an empty build
folder (see Release 1.1). A figure marked *estimate* rests on the register
files' typical-only views or on the partition's abstract, as the row says.

## Targets and results

At `LOOKAHEAD` = 5:

| target | required | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 941.176 ps | partition +21.0 ps, top +15.3 ps routed (*estimate*: register files typical-only; the top's on the partition's abstract) | sign-off slack |
| hold at FF | met | partition +16.2 ps, top +12.4 ps routed (*estimate*, as above) | sign-off slack |
| flat timing, four placements | met | setup +13.0 ps at SS, hold +12.5 ps at FF, 0 failing endpoints (*estimate*: register files typical-only) | `make own-flat-timing` |
| partition size | about 23,000 cells | 23,319 synthesized with `LOOKAHEAD` = 5 | sign-off size, runs/arb_port_lookahead.rst |
| top's own size | about 14,000 cells | 5,599 synthesized; 10,832 placed with port buffers, scan and taps; 98,831 logic cells in all levels | sign-off size |
| partition utilization | 54% | 54.8% routed (cells, taps and SRAMs over the core) | sign-off figures |
| die area | at most 12,920 um² partition, 70,950 um² tile | partition 122.040 x 105.840 um (12,917 um²), tile 619.704 x 114.480 um (70,944 um²) | sign-off goal die_area_um2 |
| floorplan of the tile | halo, channels, orientations, pin edges, layers | every part passes; channels 8.424 um, no cell in the halo, no wire below M7 over the macro | `make own-tile-floorplan` |
| SLVT share | at most 28% | partition 2.6%, top 2.6%, tile 2.6% | `make own-vt` |
| router violations, DRC, LVS | 0, stock-block classes only | 0 at both levels; DRC and LVS pass at both levels | sign-off routing, drc, lvs |
| macro pins at SS and FF | data sheet, earliest output 0 ps at FF | setup and hold met, worst 38.0 ps | `make own-macro-pins` |
| macro clock lead | 160 ps | 162.5 ps at SS, 85.5 ps at FF (only reported) | flow's clock-tree stage |
| throughput | 32,000 bytes per 1,000 cycles | 32,000 | bench run workload, sign-off goal |
| idle latency | at most 8 cycles | 7 (from the descriptor read to the macro's capture of the header beat) | bench run idle_latency, sign-off goal |
| busy latency | stated | 14 | bench run busy_latency |
| slot fill | reported | 75% | bench run workload |
| coverage | 90% lines and branches | partition 99.7% and 99.2%, tile 99.8% and 99.4% | sign-off coverage |
| mutants | sign-off's bars | partition 28 of 30 and 20 of 20, tile 30 of 30 and 18 of 20 | sign-off mutants |
| static IR drop, partition share | 0.8% | VDD 0.46%, VSS 0.59% (*estimate*: register files at the limits' power) | sign-off ir |
| static IR drop, top share | 1.7% | 1.01% VDD and 0.99% VSS at the worst top cell; 0.73% at the worst landing and 0.31% and 0.60% at the macro's worst pin (flow's analysis) (*estimate*: the partitions' current from their abstract's pins and their own run's power) | sign-off ir, `make tile-drop` |
| summed drop of both levels | 2.5% | 1.19% VDD and 1.35% VSS at the worst partition cell; 0.31% and 0.60% at the macro's pins (*estimate*, as above) | `make own-ir-sum` |
| netlist against release 1.0 | equal | identical, and proved equal register by register | `make release-eq` |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (29 checks); tile SIGNOFF PASS (30 checks), both with `--release` | build/signoff/NAME/report.json, runs/signoff.csv |

At `LOOKAHEAD` = 2, the derivative, in the same outlines (runs/la2_derivative.rst):

| target | required | measured | from |
|---|---|---|---|
| core clock at SS | 941.176 ps | partition +38.1 ps, top +25.8 ps routed (*estimate*, as at 5) | sign-off slack |
| hold at FF | met | partition +17.1 ps, top +13.9 ps routed (*estimate*, as at 5) | sign-off slack |
| flat timing, four placements | met | setup +23.9 ps at SS, hold +14.3 ps at FF, 0 failing endpoints (*estimate*) | `make la2-own-flat-timing` |
| partition size | about 23,000 cells, `LOOKAHEAD` 2 to 6 accepted | 22,422 synthesized (2,805 registers); 27,805 placed | sign-off size |
| partition utilization | 54% planned | 53.3% routed in release 1.0's outline | sign-off figures |
| partition budgets | the budget document's | met at both corners and in both modes | sign-off slack, doc/budgets.rst |
| floorplan of the tile | as at 5 | every part passes | `make la2-own-tile-floorplan` |
| SLVT share | at most 28% | partition 2.2%, top 4.6%, tile 2.4% | `make la2-own-vt` |
| macro pins at SS and FF | data sheet | met, worst 55.0 ps | `make la2-own-macro-pins` |
| throughput | 32,000 bytes per 1,000 cycles | 32,000 | bench run workload |
| idle latency | at most 8 cycles | 7 | bench run idle_latency |
| slot fill | drops at 2 | 73%, against 75% at 5 | bench run workload at each value |
| coverage | 90% lines and branches | partition 100% and 99.6%, tile 100% and 99.7% | sign-off coverage |
| mutants | sign-off's bars | partition 29 of 30 and 20 of 20, tile 30 of 30 and 17 of 20 | sign-off mutants |
| static IR drop | 0.8% partition, 1.7% top, 2.5% summed | partition 0.39% and 0.62%, top 1.09% and 1.02%, summed 1.11% VDD and 1.37% VSS (*estimate*) | sign-off ir, `make la2-own-ir-sum` |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (29 checks); tile SIGNOFF PASS (30 checks), both with `--release` | build/la2/signoff/NAME/report.json, runs/signoff.csv |

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model and
directed cases (model/, tests/cases/), the Murphi models (`make model`,
`make model-fails`), the full RTL of both levels (rtl/) with the window
rotation at `LOOKAHEAD` = 2, the self-checking testbench (tb/, twelve runs
at 5 and at 2), the message queue's unit test (tests/unit/), constraints by
mode (constraints/), the flow of both levels to GDS with the tile's ECO
stage (flow/, tools/), the derivative at 2 built and signed off by the same
flow, the project's own checks (scripts/), the hand-off views (`make
handoff`), the integration notes (doc/integration.rst), and CI with the
bench at both values and coverage and mutants of both levels at 5. The tile's
drop was closed at its cause (runs/arb_tile_drop_closure.rst): the
partition's abstract carries its supply pins at the landings of the top's
grid, M8 and M9 carry 2.0 um straps every 7.2 um, and the tile is fed from a
regular bump array and the macro's own pads, which are the tile's
assumption (doc/floorplan_tile.rst, sections Feed points and Sizing).

Open: nothing is on the pending list (signoff/pending is empty). Known
limits, each written down where it belongs:

- The partition's mutant that holds the queue's `cell_left` at 1 on a write
  survives the bench at 5 and at 2. It matters only when a half is written
  again at the next edge after its last free cell, which needs 65 images of
  one half held or credited against a limit of 64, so no stimulus within the
  credits shows it. The queue's unit test, which drives the queue directly,
  catches it (doc/verification.rst).
- At 2 the tile's draw keeps a survivor in the queue's tail update on a
  removal. The update writes the value already there whenever it acts, so
  no test can show it; sign-off's proof of that did not finish in its time
  (doc/verification.rst, Coverage and mutants at LOOKAHEAD 2).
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
in the table above was compared with that run and agrees. `make handoff`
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

Every figure in the tables above was taken from these runs. The hand-off
views were not built again for 1.1.

## Use

On a new machine, install first the Python packages that the project's
checks and tests import (NumPy, SciPy, pytest and docutils), which CI does
too:

    make python-packages

The test command, which CI runs:

    make ci

`make signoff` rebuilds every level from RTL to GDS, runs the whole sign-off
of the partition and then of the tile, and then the project's own checks
(the verdict reader, the queue's unit test, scan shift, X after reset, SLVT
share, macro pins, flat timing, the summed drop, the tile's floorplan, and
each check's failing input). A level passes only on its `SIGNOFF PASS` line,
and the last lines name each level's verdict and every step that failed.
For a release run, `make signoff SIGNOFF_RELEASE=1` runs each level's
sign-off with `--release` instead, in the same folders.

The derivative at `LOOKAHEAD` = 2 is built from designs/arb_port_la2.json
and design_la2.json, which set the define `ARB_LOOKAHEAD` to 2, by the same
flow into build/la2, and is signed off by signoff/arb_port_la2.toml and
signoff/arb_tile_la2.toml, which take the locked limits of each level.
`make views-la2` builds both levels of it to GDS, the tile on the
partition's views from build/la2. `make signoff-la2` runs that, the whole
sign-off of both levels and the own checks that take a build (the verdict
reader, scan shift, X after reset, SLVT share, macro pins, flat timing, the
summed drop and the tile's floorplan), and reads the verdicts as `make
signoff` does. `make la2-TARGET` runs any other target of the flow or of the
checks on the derivative, such as `make la2-port-synth`. `make
signoff-quick-port-la2` and `make signoff-quick-tile-la2` run the bench at
2, as CI does.

`make handoff` builds the hand-off views of both levels into build/handoff
and reads each back once; `make handoff-fails` shows the read-back refusing
damaged views.

Other targets: `make model` (Murphi models, outside CI) and `make model-fails` (the models' planted faults), `make elaborate` (the partition at every `LOOKAHEAD` from 2 to 6, in CI), `make release-eq` (the netlist at 5 against release 1.0's), `make cases`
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
