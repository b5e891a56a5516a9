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

The design is **not signed off** as a whole. The partition's whole sign-off
ends SIGNOFF PASS. The tile's ends SIGNOFF OPEN, with only its static drop
open, and signoff/pending lists that and the project's own checks that miss.
The RTL is frozen (see below). The figures below come from commit 6f95f79 (the whole runs of both levels, recorded in runs/signoff.csv, and the own checks on the same layouts)
unless a row says otherwise.

## Targets and results

| target | required | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 941.176 ps | partition +21.0 ps, top +10.2 ps routed | sign-off slack |
| hold at FF | met | partition +16.2 ps, top +11.7 ps routed | sign-off slack |
| flat timing, four placements | met | setup +12.9 ps at SS, hold +11.9 ps at FF, 0 failing endpoints; port registers within 13 ps of the top's mean at FF | `make own-flat-timing` |
| partition size | about 23,000 cells | 23,309 synthesized with `LOOKAHEAD` = 5 | sign-off size, runs/arb_port_lookahead.rst |
| top's own size | about 14,000 cells | 5,599 synthesized; 12,066 placed with port buffers, scan and taps; 98,831 logic cells in all levels | sign-off size |
| partition utilization | 54% | 54.2% routed (cells, taps and SRAMs over the core) | sign-off figures |
| die area | at most 12,920 um² partition, 70,950 um² tile (the outlines of 54% utilization) | partition 122.040 x 105.840 um (12,917 um²), tile 619.704 x 114.480 um (70,944 um²) | sign-off goal die_area_um2 |
| plain channels | at most 10 um | 8.424 um | doc/floorplan_tile.rst |
| SLVT share | at most 28% | partition 2.6%, top 5.9%, tile 2.9% | `make own-vt` |
| router violations, DRC, LVS | 0, stock-block classes only | 0 at both levels; DRC and LVS pass at both levels | sign-off routing, drc, lvs |
| macro pins at SS and FF | data sheet | setup and hold met, worst 75.0 ps | `make own-macro-pins` |
| macro clock lead | 160 ps | 151.0 ps at SS, 78.5 ps at FF (only reported) | flow's clock-tree report |
| throughput | 32,000 bytes per 1,000 cycles | 32,000 | bench run workload, sign-off goal |
| idle latency | at most 8 cycles | 7 | bench run idle_latency, sign-off goal |
| busy latency | stated | 14 | bench run busy_latency |
| slot fill | reported | 75% | bench run workload |
| coverage | 90% lines and branches | partition 99.7% and 99.2%, tile 99.8% and 99.3% | sign-off coverage |
| mutants | sign-off's bars | partition 28 of 30 and 20 of 20, tile 30 of 30 and 18 of 20 | sign-off mutants |
| static IR drop, partition share | 0.8% | VDD 0.46%, VSS 0.59% | sign-off ir |
| static IR drop, top share | 1.7% | **missed**: 6.36% VDD and 5.80% VSS at the partitions' pins, 2.1% and 2.3% at the worst top cells; 0.31% and 0.35% at the macro's pins | sign-off ir |
| summed drop of both levels | 2.5% | **missed**: 6.81% VDD and 6.39% VSS at the worst partition cell; 0.31% and 0.35% at the macro's pins | `make own-ir-sum` |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS; tile SIGNOFF OPEN, 28 checks pass, ir open | build/signoff/NAME/report.json, runs/signoff.csv |

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model and
directed cases (model/, tests/cases/), the Murphi models (`make model`), the
full RTL of both levels (rtl/), the self-checking testbench (tb/, twelve
runs), the message queue's unit test (tests/unit/), constraints by mode
(constraints/), the flow of both levels to GDS (flow/, tools/), the
project's own checks (scripts/), and CI with coverage and mutants at both
levels.

Open, each in signoff/pending with its figure: the top's static drop at the partitions' pins
and its own worst cells, and with it the summed drop of both levels. Each
partition's current reaches the top's grid through M5 straps whose centres
lie 4 to 6 um from the nearest M6 landing, and the four partitions' 192 mW
cross the M6 to M9 grid to the bumps. A trial grid with a landing pair at
the partitions' mid-height still read 5.8%. The next step is short M5
supply-pin shapes at the landings in the partition's abstract, as the
macro's views now have, and then M8, M9 and bumps sized for the partitions'
power (runs/arb_tile_drop.rst).

`make signoff` was run from a clean clone of commit 3a50f8c, with an empty
build folder. It rebuilt both levels to GDS with the same flow figures, and
gave the same verdicts: the partition SIGNOFF PASS, the tile SIGNOFF OPEN
with only ir open. Every own check passed but the summed drop, and every
failing input was rejected. The target therefore ends with "not passed:
own-ir-sum".

RTL freeze: the RTL in rtl/ is frozen at commit a4884ec. Every later change
is to the testbench, the flow, the constraints or the documents. A further
RTL change needs a reason from a sign-off report line and reopens the
freeze.

## Use

The test command, which CI runs:

    make ci

`make signoff` rebuilds every level from RTL to GDS, runs the whole sign-off
of the partition and then of the tile, and then the project's own checks
(the queue's unit test, scan shift, X after reset, SLVT share, macro pins,
flat timing, the summed drop, and each check's failing input). It fails at
the end if any of them did.

Other targets: `make model` (Murphi models, outside CI), `make cases`
(expected flits from the reference model), `make unit-test`, `make
port-place` and the stages after it, `make tile-place`, `make port-sources`
(the partition's feed points from the tile's grid), `make own-scan
own-xcheck own-vt own-macro-pins own-flat-timing own-ir-sum`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS counts as signed off. It also needs the team's synthesis,
place-and-route, simulation and equivalence tools, named with their
versions in tools/README.rst, and OpenROAD, Verilator, KLayout, Rumur,
Python 3 with pytest and docutils, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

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
