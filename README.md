# Bandama-ARB

Bandama-ARB is the transmit arbiter and 256-byte flit packer of one
four-port tile of a CXL switch, in ASAP7 at 1.0625 GHz, with a speed grade
at 1.125 GHz. Each port takes messages from the switch crossbar,
queues them by channel (.io, .cache, .mem) in SRAM, packs them into flits
with a header, a credit-return field and a CRC-64, and hands the flits, 32
bytes a cycle, to the PHY team's logical-PHY macro. The tile places one
hardened port partition (`arb_port`, 15 SRAMs) four times around a spine
that holds the stations, the macro interface and an AHB-Lite register slave
(`arb_tile`).

![Routed tile arb_tile: four partitions, the spine and the macro at the south edge; the olive boxes over the spine are the spare groups](doc/images/arb_tile_layout.png)

The routed partition, with its 20 spare groups as olive boxes, is in
doc/images/arb_port_layout.png. Both pictures were drawn (commit
a9c43e6) from release 2.4's layouts at `LOOKAHEAD` = 5, which its
sign-off runs rebuilt with the same DEFs. The ECO's changed wiring in each
tile, with every other net hidden, is in
doc/images/arb_tile_ro_write_wiring.png and its `la2` and `fast` copies,
drawn from the same runs.

The current release is 2.4, commit 1e5eb5e. It changes the
partition's RTL so that a port keeps one flit in 8 cycles at every
`LOOKAHEAD` from 2 to 6, with any traffic: once a flit has started, the
next starts at the boundary while a message with a credit is held, whether
or not its window entry has landed (the interface specification, section
Pack rules, rule 2). Release 2.3 missed that rate with one channel of small
messages, down to 28,444 bytes per 1,000 cycles with one class of one-image
messages at 2 to 4. All nine levels were laid out again, with a driver of
their own for the partitions' reset pins in the tile and a derivative
setting for its CRC region, and the read-only write ECO was made again on
each new tile. The nine levels ended SIGNOFF PASS in whole sign-off runs
with `--record` from a fresh clone of commit 5129aa5 (the derivative's in
the main build, on the design files of that commit, with byte-identical DEFs), every own
check passed, and all nine passed again with the release bars on commit
e0c6bb3, whose files differ from the release's only in documents
(runs/signoff_2_4.rst). The three hand-offs of the ECO's tiles were built
from those layouts and read back. The interface specification's section
Registers now also names an AHB access still in progress when `core_rst_n`
is asserted among those that can end either way.
Each release, its commit and its release run are given in the [release
history](doc/releases.rst).

## Configurations

| configuration | `LOOKAHEAD` | `core_clk` at SS | design descriptions | sign-off configurations | make |
|---|---|---|---|---|---|
| base | 5 | 941.176 ps (1.0625 GHz) | design.json, designs/arb_port.json | signoff/arb_port.toml, arb_tile.toml | `make TARGET` into build/ |
| derivative | 2 | 941.176 ps | design_la2.json, designs/arb_port_la2.json | signoff/arb_port_la2.toml, arb_tile_la2.toml | `make la2-TARGET` into build/la2 |
| 1.125 GHz grade | 5 | 888.889 ps | design_fast.json, designs/arb_port_fast.json | signoff/arb_port_fast.toml, arb_tile_fast.toml | `make fast-TARGET` into build/fast |

The three are built by the same flow in the same outlines, and each sign-off
configuration takes the locked limits of its level. Corners are SS at 0.63 V
and 100 C for setup and FF for hold. A figure marked *estimate* rests on the
register files' typical-only views or on the partition's abstract, as the
row says.

### Base at `LOOKAHEAD` 5

These are the trunk's levels, on which the ECO is made. The figures come
from release 2.4's sign-off run of the base, `make signoff
SIGNOFF_RECORD=1` in a fresh clone of commit 5129aa5 (runs/signoff_2_4.rst).

| target | required | measured | from |
|---|---|---|---|
| credit-return rule | a due class first | case due_class_first passes; release 1.1's rule and a request of the due classes alone fail | bench, `make rule-released-fails`, `make rule-request-fails` |
| core clock at SS | 941.176 ps | partition +42.5 ps, top +39.6 ps routed (*estimate*: register files typical-only; the top's on the partition's abstract) | sign-off slack |
| hold at FF | met | partition +17.6 ps, top +12.1 ps routed (*estimate*, as above) | sign-off slack |
| flat timing, four placements | met | setup +36.2 ps at SS, hold +10.9 ps at FF, 0 failing endpoints (*estimate*: register files typical-only) | `make own-flat-timing` |
| partition size | about 23,000 cells | 23,421 synthesized, 29,181 placed | sign-off size and placement |
| top's own size | about 14,000 cells | 5,638 synthesized; 10,015 placed with port buffers, scan, spares and taps; 99,278 logic cells in all levels | sign-off size |
| spare cells | 20 groups in the partition, 8 in the top | 220 cells in each partition, 88 in the top (6 flops on `core_clk`, 2 on `fab_clk`); farthest standard cell from a spare of each function 33.95 um in the partition (bound 36 um), 274.6 um in the tile (bound 290 um) | floorplan checks, spare part |
| partition utilization | 54%, under 54% at placement | 53.7% placed, 55.0% routed (cells, taps and SRAMs over the core) | floorplan check, sign-off figures |
| die area | at most 12,920 um² partition, 70,950 um² tile | partition 122.040 x 105.840 um (12,917 um²), tile 619.704 x 114.480 um (70,944 um²) | sign-off goal die_area_um2 |
| floorplan of the tile | halo, channels, orientations, pin edges, layers, spares | every part passes; channels 8.424 um, no cell in the halo, no wire below M7 over the macro | `make own-tile-floorplan` |
| SLVT share | at most 28% | partition 7.3%, top 4.5%, tile 7.1% | `make own-vt` |
| router violations, DRC, LVS | 0, stock-block classes only | 0 at both levels; DRC and LVS pass at both levels | sign-off routing, drc, lvs |
| macro pins at SS and FF | data sheet, earliest output 0 ps at FF | setup and hold met, worst 47.0 ps | `make own-macro-pins` |
| throughput | 32,000 bytes per 1,000 cycles (one flit in 8 cycles) | met: 32,000 in every one of 1,000 runs with one channel of one- and two-image messages of random classes and 1,000 with one class of one-image messages, and at 2, 3, 4 and 6 as well; the workload run, which offers every channel, gives 32,000 (the sign-off goal) | `make rate-runs` with seeds 1 to 1,000 (commit 78f1a5e); bench run workload |
| idle latency | at most 8 cycles | 7 (from the descriptor read to the macro's capture of the header beat) | bench run idle_latency, sign-off goal |
| busy latency | stated | 14 | bench run busy_latency |
| slot fill | reported | 72% | bench run workload |
| coverage | 90% lines and branches | partition 99.7% and 99.2%, tile 99.8% and 99.4% | sign-off coverage |
| mutants | sign-off's bars | partition 28 of 30 and 20 of 20, tile 30 of 30 and 18 of 20 | sign-off mutants |
| power | reported | partition 47.7 mW, tile 258.2 mW (*estimate*) | sign-off power_mw |
| partition clock latency and skew | reported | 252 ps and 34.5 ps | sign-off clocks |
| static IR drop, partition share | 0.8% | VDD 0.49%, VSS 0.65% (*estimate*: register files at the limits' power) | sign-off ir |
| static IR drop, top share | 1.7% | 1.11% VDD and 0.96% VSS at the worst top cell (*estimate*: the partitions' current from their abstract's pins and their own run's power) | sign-off ir |
| summed drop of both levels | 2.5% | 1.22% VDD and 1.40% VSS at the worst partition cell; 0.31% and 0.60% at the macro's pins (*estimate*, as above) | `make own-ir-sum` |
| netlist against the release's RTL | equal | the partition proved equal to release 2.4's RTL (commit b3e5621) at 5 and at 2; that RTL with release 1.1's credit-return rule refused at both | `make release-eq`, `make release-eq-fails` |
| sign-off | SIGNOFF PASS at both levels with the release bars | partition SIGNOFF PASS (29 checks), tile SIGNOFF PASS (30 checks), each with `--release` | report.json of each level's run, runs/signoff.csv |

### Derivative at `LOOKAHEAD` 2

The design descriptions set the define `ARB_LOOKAHEAD` to 2, and the
partition's layout reads flow/arb_port/la2.tcl after the base's settings
(its CRC region stops short of the record SRAMs). The figures come from
release 2.4's sign-off run of the derivative, `make signoff-la2
SIGNOFF_RECORD=1` in the main build on the design files of commit 5129aa5
(runs/signoff_2_4.rst).

| target | required | measured | from |
|---|---|---|---|
| credit-return rule | a due class first | case due_class_first passes | bench |
| core clock at SS | 941.176 ps | partition +36.0 ps, top +27.4 ps routed (*estimate*, as at 5) | sign-off slack |
| hold at FF | met | partition +13.1 ps, top +10.3 ps routed (*estimate*, as at 5) | sign-off slack |
| flat timing, four placements | met | setup +25.9 ps at SS, hold +10.5 ps at FF, 0 failing endpoints (*estimate*) | `make la2-own-flat-timing` |
| partition size | about 23,000 cells, `LOOKAHEAD` 2 to 6 accepted | 22,719 synthesized; 27,956 placed | sign-off size and placement |
| top's own size | reported | 5,589 synthesized, 11,259 placed; 96,421 logic cells in all levels | sign-off size |
| spare cells | as at 5 | as at 5; farthest standard cell 34.0 um from a spare of each function in the partition (bound 36 um), 275.4 um in the tile (bound 290 um) | floorplan checks, spare part |
| partition utilization | 54%, under 54% at placement | 52.5% placed, 53.4% routed | floorplan check, sign-off figures |
| partition budgets | the budget document's | met at both corners and in both modes | sign-off slack, doc/budgets.rst |
| floorplan of the tile | as at 5 | every part passes | `make la2-own-tile-floorplan` |
| SLVT share | at most 28% | partition 4.7%, top 3.0%, tile 4.6% | `make la2-own-vt` |
| macro pins at SS and FF | data sheet | met, worst 43.5 ps | `make la2-own-macro-pins` |
| throughput | 32,000 bytes per 1,000 cycles, "peak rate holds" at 2 to 6 | met: 32,000 in every one of 1,000 runs of each traffic (one- and two-image messages of random classes; one-image messages of one class), also at 3 to 6. The workload run gives 32,000 | `make rate-runs` with seeds 1 to 1,000 (commit 78f1a5e); bench run workload |
| idle latency | at most 8 cycles | 7 | bench run idle_latency |
| slot fill | drops at 2 | 70%, against 72% at 5 | bench run workload at each value |
| coverage | 90% lines and branches | partition 100% and 99.6%, tile 100% and 99.7% | sign-off coverage |
| mutants | sign-off's bars | partition 29 of 30 and 20 of 20, tile 30 of 30 and 17 of 20 | sign-off mutants |
| power | reported | partition 47.5 mW, tile 257.8 mW (*estimate*) | sign-off power_mw |
| partition clock latency and skew | reported | 270 ps and 19.0 ps | sign-off clocks |
| static IR drop | 0.8% partition, 1.7% top, 2.5% summed | partition 0.60% and 0.69%, top 0.93% and 0.82%, summed 1.33% VDD and 1.44% VSS (*estimate*) | sign-off ir, `make la2-own-ir-sum` |
| sign-off | SIGNOFF PASS at both levels with the release bars | partition SIGNOFF PASS (29 checks), tile SIGNOFF PASS (30 checks), each with `--release` | report.json of each level's run, runs/signoff.csv |

### 1.125 GHz grade

The grade is the base's function at `LOOKAHEAD` 5 with `core_clk` at
888.889 ps. Eight cycles to the macro take 7.1 ns, and a port moves 36 GB/s
against the link's 32 GB/s. Every other figure of the requirements is as in
the base.
The partition is laid out with the base's scripts and settings, and the
tile's ECO stage gives SLVT cells to the counters' paths
(flow/arb_tile/fast.tcl, runs/fast_grade_closure.rst). The figures come from
release 2.4's sign-off run of the grade, `make signoff-fast
SIGNOFF_RECORD=1` in the fresh clone of commit 5129aa5 (runs/signoff_2_4.rst).

| target | required | measured | from |
|---|---|---|---|
| credit-return rule | a due class first | case due_class_first passes at 888.889 ps | bench |
| core clock at SS | 888.889 ps | partition +27.4 ps, top +32.9 ps routed (*estimate*, as in the base) | sign-off slack |
| hold at FF | met | partition +16.2 ps, top +9.1 ps routed (*estimate*, as in the base) | sign-off slack |
| flat timing, four placements | met | setup +18.7 ps at SS, hold +10.4 ps at FF, 0 failing endpoints (*estimate*) | `make fast-own-flat-timing` |
| partition size | about 23,000 cells | 23,303 synthesized, 28,713 placed | sign-off size and placement |
| top's own size | about 14,000 cells | 5,648 synthesized, 10,796 after the ECO stage | sign-off size |
| spare cells | as in the base | 20 groups whole in the partition, farthest standard cell 34.25 um from a spare of each function (bound 36 um); 8 in the top, 275.0 um (bound 290 um) | floorplan checks, spare part |
| partition utilization | 54%, under 54% at placement | 53.6% placed, 54.8% routed | floorplan check, sign-off figures |
| die area | at most 12,920 um² partition, 70,950 um² tile | partition 12,917 um², tile 70,944 um² | sign-off goal die_area_um2 |
| floorplan of the tile | as in the base | every part passes | `make fast-own-tile-floorplan` |
| SLVT share | at most 28% | partition 8.8%, top 4.0%, tile 8.4% | `make fast-own-vt` |
| router violations, DRC, LVS | 0, stock-block classes only | 0 at both levels; DRC and LVS pass at both levels | sign-off routing, drc, lvs |
| macro pins at SS and FF | data sheet, earliest output 0 ps at FF | setup and hold met, worst 42.1 ps | `make fast-own-macro-pins` |
| throughput | 32,000 bytes per 1,000 cycles | met, as in the base (the rate is counted in cycles, and the rate runs were made at 5); the workload run gives 32,000 (the sign-off goal) | `make rate-runs`; bench run workload |
| idle latency | at most 8 cycles | 7 | bench run idle_latency, sign-off goal |
| busy latency | stated | 14 | bench run busy_latency |
| slot fill | reported | 72% | bench run workload |
| coverage | 90% lines and branches | partition 99.7% and 99.2%, tile 99.8% and 99.4% | sign-off coverage |
| mutants | sign-off's bars | partition 28 of 30 and 20 of 20, tile 30 of 30 and 18 of 20 | sign-off mutants |
| power | reported | partition 49.9 mW, tile 267.3 mW (*estimate*) | sign-off power_mw |
| partition clock latency and skew | reported | 251.5 ps and 19.2 ps | sign-off clocks |
| static IR drop, partition share | 0.8% | VDD 0.45%, VSS 0.59% (*estimate*: register files at the grade's limits' power) | sign-off ir |
| static IR drop, top share | 1.7% | 1.01% VDD and 0.84% VSS at the worst top cell (*estimate*, as in the base) | sign-off ir |
| summed drop of both levels | 2.5% | 1.21% VDD and 1.37% VSS at the worst partition cell; 0.31% and 0.60% at the macro's pins (*estimate*) | `make fast-own-ir-sum` |
| netlist against the release's RTL | equal | rtl/ is release 2.4's (commit b3e5621), which `make release-eq` proves the base's netlist equal to; the grade's own netlist passes sign-off's rtl check against it (281 of 281 outputs, 2,977 of 3,169 next states proved, 0 differences in 64 random runs) | sign-off rtl, `make release-eq` |
| sign-off | SIGNOFF PASS at both levels with the release bars | partition SIGNOFF PASS (29 checks), tile SIGNOFF PASS (30 checks), each with `--release` | report.json of each level's run, runs/signoff.csv |

### Read-only write ECO (release 2.2, made again in 2.4)

A write to ID (0x000) or STATUS (0x004) ends with the two-cycle ERROR
response of a refused access and changes nothing (the interface
specification, section Registers). The change is one term of the slave's
`refused`, made on the routed tile of each configuration with ten spare
gates and no other cell, from one change file (eco/ro_write/change.txt).
The RTL and bench changes are patches in eco/ro_write/ on a copy, and the
trunk's tile stays release 2.1's function. Release 2.4 made the ECO again,
by the same stage, on each configuration's new tile. The figures come from
release 2.4's sign-off runs (runs/signoff_2_4.rst).

| figure | `arb_tile_ro_write` | `arb_tile_la2_ro_write` | `arb_tile_fast_ro_write` | from |
|---|---|---|---|---|
| writes to ID and STATUS | the two-cycle ERROR response, with no wait state, of any refused access | as in the base | as in the base | the ECO's register test; release 2.1's slave fails it on both writes |
| spares used | 10, of `spare_05` and `spare_04` | 10, of `spare_07` and `spare_05` | 10, of `spare_07` and `spare_05` | change list |
| cells added, removed, resized, moved | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | sign-off frozen and goals |
| nets rerouted | 23, bound 23 | 23 | 23 | sign-off goals |
| layers changed | M1 to M7 with V1 to V6: the ECO routes up to M5, and three of the nets that it taps (net3, net7, net8) had wiring on M6 and M7, which their new route replaces; V7, M8, V8 and M9 kept | M1 to M5 with V1 to V4; V5 and M6 to M9 kept | as at 2 | change list, sign-off frozen |
| clock arrival at the partitions' and the macro's pins | within 0.01 ps | within 0.06 ps | within 0.03 ps | the stage's clock report |
| tile setup SS / hold FF | +39.6 / +12.1 ps (trunk tile +39.6 / +12.1) | +27.5 / +10.4 ps (trunk +27.4 / +10.3) | +32.9 / +9.1 ps (trunk +32.9 / +9.1) | sign-off slack |
| flat setup SS / hold FF | +36.2 / +9.3 ps (trunk +36.2 / +10.9) | +26.0 / +10.5 ps (trunk +25.9 / +10.5) | +18.7 / +7.9 ps (trunk +18.7 / +10.4) | `make eco-ro-write-own` |
| spare distance over the unused spares | 274.6 um (bound 290 um) | 277.4 um | 277.0 um | floorplan check with the change list |
| sign-off | SIGNOFF PASS with the release bars (31 checks: the trunk tile's 30 and frozen) | the same, 31 checks | the same, 31 checks | report.json of each level's run, runs/signoff.csv |

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model and
directed cases (model/, tests/cases/), the Murphi models, the RTL of both
levels (rtl/) with the window rotation at `LOOKAHEAD` = 2, the
credit-return rule with due classes first and the flit chain that keeps one
flit in 8 cycles at every `LOOKAHEAD`, the self-checking testbench (tb/,
twelve runs at 5 and at 2), the queue's unit test (tests/unit/), constraints
by mode (constraints/), the flow of both levels to GDS with the tile's ECO
stage and the spare cells (flow/, tools/), the derivative and the 1.125 GHz
grade built and signed off by the same flow, the read-only write ECO of the
tile in all three configurations (eco/ro_write/, signoff/*_ro_write.toml),
the own checks (scripts/), the peak-rate bench of the partition
(tests/rate/), the hand-off views of all three configurations, the
integration notes and CI.
The testbench is locked from commit d1b8675. CI runs the bench at both
values and at the grade's period, the throttle run at both periods and with
the port slowed, coverage and mutants of both levels at 5, the rule's
failing inputs, the partition's spare check, the ECO's register test
with its failing inputs, and the peak-rate runs at 2 to 6 of both traffics
with their two failing inputs. On a fresh clone of commit e413795 with `HOME` unset it passed 26 of 26 steps in 26 minutes, beside the release-bar runs. The later commits change only the README, the release history and the run records, and `make doc-check` passes on them. The RTL is frozen at commit
b3e5621, which changed the partition's flit start so that the port keeps
one flit in 8 cycles at every `LOOKAHEAD`, as the requirements ask; the
bench passes at both values and at both periods. The tile's drop analysis
assumes a regular bump array and the macro's own pads (doc/floorplan_tile.rst,
sections Feed points and Sizing).

Open: nothing is in signoff/pending, at any of the nine levels.

Known limits of the grade's margin work are in its run record
(runs/fast_grade_closure.rst). They were read on release 2.3's layouts, in
which the grade's partition met with +28.2 ps and its tile with +23.4 ps.
Release 2.4's grade meets with +27.4 ps in the partition and +32.9 ps in
the tile, and its worst paths were not read again.

Known limits, each written down where it belongs:

- The mutant that holds the queue's `cell_left` at 1 on a write survives the
  bench at 5 and at 2. It matters only if a half is written again at the
  next edge after its last free cell, with 65 images of one half held or
  credited against a limit of 64, which no stimulus within the credits can
  reach. The queue's unit test, which drives the queue directly, catches it
  (doc/verification.rst).
- The tile's draw keeps survivors that no test can show: the reset of
  `beat_loaded` in the flit datapath and `beat_sop` stuck at 1 in `ingress`
  at both values, and at
  2 the queue's tail update on a removal, which writes the value already
  there whenever it acts and which sign-off's proof did not finish in its
  time (doc/verification.rst, Coverage and mutants at LOOKAHEAD 2).
- The read-only write ECO routes the nets that it taps anew. In the base
  tile three of them reached M6 and M7, so the base ECO changes M1 to M7
  with V1 to V6 and keeps V7 to M9; an ECO that kept their old wiring and
  added branches would keep V5 to M7 as well (runs/signoff_2_4.rst).
- A flit of a chain can start before an entry of its kind has landed, and
  its first beats then go empty, so the workload's slot fill is 72% at 5
  and 70% at 2 against 75% and 73% in release 2.3.
- Idle latency of 8 cycles or less holds for a message that reaches an idle
  port and an idle queue, as the requirements state it. At 2 a message that
  joins a queue holding other messages can wait longer for its read (9 edges
  in the interface specification's example).
- Of the five directed cases asked for at 2, "removal of an entry whose read
  was sampled at the edge before" cannot occur, because that read has moved
  the round-robin pointer past the entry's class and the other entry is
  removed. The Murphi model asserts this. removal_read_in_flight removes an
  entry beside another whose read was sampled at the edge before.
- The macro's lane outputs keep 230 ps as their earliest change in every
  view, as the data sheet gives only the latest. The PHY team must state an
  earlier one (doc/integration.rst, PHY team obligations).
- The tile's floorplan check runs in `make signoff` and not in CI, because CI
  places only the partition.

## Use

On a new machine, install the Python packages that the checks and tests
import, then run the test command. `.ci/run` calls these two:

    make python-packages
    make ci

| command | what it does |
|---|---|
| `make python-packages` | installs NumPy, SciPy, pytest and docutils |
| `make ci` | the steps of scripts/ci.sh, naming every step that failed |
| `make views` | every level from RTL to GDS |
| `make signoff` | `make views`, the whole sign-off of the partition, then of the tile and of the ECO's tile, then the own checks (below); a level passes only on its `SIGNOFF PASS` line, and the last lines name each level's verdict and every step that failed |
| `SIGNOFF_RELEASE=1`, `SIGNOFF_RECORD=1` | on any sign-off target: each level's sign-off with `--release` instead, in the same folders; each level's figures written into runs/signoff.csv |
| `make views-la2`, `make signoff-la2` | the same for the derivative, the tile on the partition's views from build/la2, with the own checks that take a build |
| `make views-fast`, `make signoff-fast` | the same for the grade |
| `make la2-TARGET`, `make fast-TARGET` | any other target on the derivative or the grade, such as `make la2-port-synth` |
| `make handoff`, `make la2-handoff`, `make fast-handoff` | the hand-off views into build/handoff, build/la2/handoff or build/fast/handoff, each read back once (`make handoff-fails`: the read-back refusing damaged views) |
| `make signoff-quick-port-la2`, `make signoff-quick-tile-la2`, `make signoff-quick-tile-fast` | the bench at 2 and at the grade's period, as CI runs it |
| `make throttle-checks` | the throttle run at both periods and with the port slowed |
| `make rate-runs`, `make rate-check`, `make rate-input-fails`, `make rate-landed-fails` | the partition's peak rate with one channel of small messages, of random classes or of one class, at `LOOKAHEAD` 2 to 6 (`RATE_SEEDS`, 1 to 100 by default); six seeds of each, every run required to carry 32,000 bytes per 1,000 cycles (in CI); the input condition failing on early grants; release 2.3's flit start (tests/kind_landed_only.patch on a copy of rtl/) missing in every run (in CI) |
| `make rule-released-fails`, `make rule-request-fails` | the rule's failing inputs: each patch of tests/ on a copy of rtl/, with which the bench must fail |
| `make port-check-spares-fails`, `make tile-check-spares-fails` | the spare check's failing inputs |
| `make release-eq`, `make release-eq-fails` | the netlist at 5 and at 2 against release 2.4's RTL (commit b3e5621); the same RTL with release 1.1's credit-return rule refused |
| `make eco-ro-write-tile`, `make la2-eco-ro-write-tile`, `make fast-eco-ro-write-tile` | the read-only write ECO on the routed tile of each configuration, into build/arb_tile_ro_write, build/la2/arb_tile_ro_write or build/fast/arb_tile_ro_write (`make views` and its kin run it) |
| `make eco-ro-write-bench`, `make eco-ro-write-released-fails` | the ECO's register test on the patched copy; release 2.1's slave failing it |
| `make eco-ro-write-handoff` (and `la2-`, `fast-`) | the hand-off views of the ECO's tile, with the change list in the notes, read back |
| `make model`, `make model-fails` | the Murphi models (outside CI) and their planted faults |
| `make elaborate` | the partition at every `LOOKAHEAD` from 2 to 6 (in CI) |
| `make cases`, `make unit-test` | expected flits from the reference model; the queue's unit test |
| `make port-place` and the stages after it, `make tile-place` to `make tile-eco` | one stage of the flow |
| `make port-sources`, `make tile-sources`, `make tile-drop` | the feed points of both levels from the tile's grid; the flow's analysis of that grid |
| `make own-scan own-xcheck own-vt own-macro-pins own-flat-timing own-ir-sum own-tile-floorplan` | own checks one by one |
| `PORT_THREADS`, `TILE_THREADS`, `SIGNOFF_WHOLE_CORES` | threads of the partition's layout (6) and the tile's (4), and of each whole sign-off (8) |
| `PORT_STAGE_SETTINGS`, `TILE_STAGE_SETTINGS` | a settings file that the partition's or the tile's flow reads after its own; the grade's configuration names flow/arb_tile/fast.tcl, the others none |

The own checks of `make signoff` are the verdict reader, the queue's unit
test, scan shift, X after reset, SLVT share, macro pins, flat timing, the
summed drop, the tile's floorplan with its spares, the routed partition's
spares and chains, the proof against release 2.4's RTL at 5 and 2, and each
check's failing input, and then on the ECO's tile scan shift, X after
reset, SLVT share, macro pins, flat timing, the summed drop and the
floorplan with its used spares, with the failing inputs of the stage and of
the used-spare check. `make signoff-la2` runs those that take a build, with
the tile spare check's failing inputs alone among the failing inputs.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS counts as signed off. It also needs the team's synthesis,
place-and-route, simulation and equivalence tools, named with their
versions in [tools/README.rst](tools/README.rst), and OpenROAD, Verilator,
KLayout, Rumur, Python 3 with pytest, docutils, NumPy and SciPy (`make
python-packages`), and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification, interface, budgets, floorplans, verification, models, design review, integration notes, release history |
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
