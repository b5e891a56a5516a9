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

The design is **not signed off**. Both levels are routed to GDS, and the
first whole sign-off runs of both levels end SIGNOFF OPEN, with open only the checks listed in
signoff/pending: the static drop at both levels, the top's levels check
that waits for the partition, and project items (a per-class order fault
that two workload seeds show, flat timing, the summed drop). The figures
below come from commit 183bbda unless a row says otherwise.

## Targets and results

| target | required | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 941.176 ps; placed WNS no worse than -47 ps | partition +38.8 ps placed, +49.5 ps routed; top +41.2 ps placed, +10.2 ps routed | sign-off slack, runs/arb_port_route.rst, runs/arb_tile_route_1.rst |
| hold at FF | met | partition +14.0 ps, top +12.3 ps routed | sign-off slack |
| partition size | about 23,000 cells | 22,980 synthesized with `LOOKAHEAD` = 5 | sign-off size, runs/arb_port_lookahead.rst |
| top's own size | about 14,000 cells | 5,577 synthesized; 11,030 placed with port buffers, scan and taps | sign-off size, runs/arb_tile_route_1.rst |
| partition utilization | 54% | 54.3% routed | runs/runs.csv, port_route_3 |
| outlines | from the 54% | partition 122.040 x 105.840 um, tile 619.704 x 114.480 um | doc/floorplan_port.rst, doc/floorplan_tile.rst |
| plain channels | at most 10 um | 8.424 um | doc/floorplan_tile.rst |
| SLVT share | at most 28% | partition 5.5%, top 2.5%, tile 5.3% | `make own-vt` |
| router violations, DRC, LVS | 0, stock-block classes only | 0 at both levels; DRC and LVS pass at both levels | sign-off routing, drc, lvs |
| macro pins at SS and FF | data sheet | setup and hold met, worst 57.7 ps (placed) | `make own-macro-pins` |
| macro clock lead | 160 ps | 157.1 ps at SS, 83.5 ps at FF | runs/arb_tile_route_1.rst |
| throughput | 32,000 bytes per 1,000 cycles | 32,000 | bench run workload, sign-off goal |
| idle latency | at most 8 cycles | 7 | bench run idle_latency, sign-off goal |
| busy latency | stated | 14 | bench run busy_latency |
| slot fill | reported | 75% | bench run workload |
| coverage, mutants | 90% lines and branches; mutant bars | pass at both levels (29 and 20 of 20 caught at the partition, 30 and 18 at the top) | sign-off coverage, mutants |
| static IR drop, partition share | 1.0% | VDD 0.87%, VSS 1.01% | sign-off ir |
| static IR drop, top share | 1.5% | VDD 26.9%, VSS 20.3% at the macro's pins | sign-off ir, runs/arb_tile_drop.rst |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF OPEN at both: partition 26 checks pass, tile 27; the open ones are in signoff/pending | build/signoff/NAME/report.json |

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model and
directed cases (model/, tests/cases/), the Murphi models (`make model`), the
full RTL of both levels (rtl/), the self-checking testbench (tb/, twelve
runs), constraints by mode (constraints/), the flow of both levels to GDS
(flow/, tools/), the project's own checks (scripts/), and CI.

Open, each in signoff/pending with its figure: the static drop at the
partition (VSS, 1.5% over its share) and at the macro's pins; the top's
levels check; a per-class order fault on .mem that workload seeds 3 and 12
show; a free-cell hazard found by reasoning; flat timing across both levels
in all four placements; the summed drop of both levels. RTL freeze is not
declared.

## Use

The test command, which CI runs:

    make ci

Other targets: `make model` (Murphi models, outside CI), `make cases`
(expected flits from the reference model), `make -f tools/port.mk port-place`
and the stages after it, `make tile-place`, `make own-scan own-xcheck own-vt
own-macro-pins`.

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
