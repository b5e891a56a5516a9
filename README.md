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
doc/images/arb_port_layout.png. Both pictures were drawn (commit 530004d)
from the layouts at `LOOKAHEAD` = 5 that the release run rebuilt with the
same figures. The ECO's changed wiring in each tile, with every other net
hidden, is in doc/images/arb_tile_ro_write_wiring.png and its `la2` and
`fast` copies (commit cada1b5).

The current release is 2.3, commit 2a1ca88. It changes no RTL, script or
layout of release 2.2 (commit 0dcc8a1), whose tiles refuse writes to ID and
STATUS by a metal-only ECO made with the tile's spare gates (section
Read-only write ECO). Release 2.3 corrects the interface specification and the integration
notes at eleven points, and adds a bench that keeps one channel full of
small messages, with which the port misses one flit in 8 cycles at every
`LOOKAHEAD` (the throughput rows below). Its release run, from a clean
clone of commit 2a1ca88 with an empty build folder and the release bars,
ended SIGNOFF PASS at all nine levels on layouts byte-identical to release
2.2's, and every own check passed (runs/signoff_release_2_3.rst). The three
hand-offs of the ECO's tiles were built from that run and read back.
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
from release 2.3's release run, from commit 2a1ca88 with the release bars
(runs/signoff_release_2_3.rst). The layouts are byte-identical to release
2.2's, 2.1's and 2.0's, and so are the figures.

| target | required | measured | from |
|---|---|---|---|
| credit-return rule | a due class first | case due_class_first passes; release 1.1's rule and a request of the due classes alone fail | bench, `make rule-released-fails`, `make rule-request-fails` |
| core clock at SS | 941.176 ps | partition +34.2 ps, top +16.3 ps routed (*estimate*: register files typical-only; the top's on the partition's abstract) | sign-off slack |
| hold at FF | met | partition +16.4 ps, top +9.9 ps routed (*estimate*, as above) | sign-off slack |
| flat timing, four placements | met | setup +16.0 ps at SS, hold +3.5 ps at FF, 0 failing endpoints (*estimate*: register files typical-only) | `make own-flat-timing` |
| partition size | about 23,000 cells | 23,127 synthesized, 29,740 placed | sign-off size and placement |
| top's own size | about 14,000 cells | 5,624 synthesized; 10,696 placed with port buffers, scan, spares and taps; 98,088 logic cells in all levels | sign-off size |
| spare cells | 20 groups in the partition, 8 in the top | 220 cells in each partition, 88 in the top (6 flops on `core_clk`, 2 on `fab_clk`); farthest standard cell from a spare of each function 34.4 um in the partition (bound 36 um), 274.3 um in the tile (bound 290 um) | floorplan checks, spare part |
| partition utilization | 54%, under 54% at placement | 53.6% placed, 55.4% routed (cells, taps and SRAMs over the core) | floorplan check, sign-off figures |
| die area | at most 12,920 um² partition, 70,950 um² tile | partition 122.040 x 105.840 um (12,917 um²), tile 619.704 x 114.480 um (70,944 um²) | sign-off goal die_area_um2 |
| floorplan of the tile | halo, channels, orientations, pin edges, layers, spares | every part passes; channels 8.424 um, no cell in the halo, no wire below M7 over the macro | `make own-tile-floorplan` |
| SLVT share | at most 28% | partition 7.1%, top 5.4%, tile 7.0% | `make own-vt` |
| router violations, DRC, LVS | 0, stock-block classes only | 0 at both levels; DRC and LVS pass at both levels | sign-off routing, drc, lvs |
| macro pins at SS and FF | data sheet, earliest output 0 ps at FF | setup and hold met, worst 49.0 ps | `make own-macro-pins` |
| throughput | 32,000 bytes per 1,000 cycles (one flit in 8 cycles) | **not met** with one channel of one- and two-image messages: least 31,994, and 26 of 1,000 runs below 32,000; at the other accepted values 31,021 at 2, 31,866 at 3, 31,987 at 4 and 31,994 at 6. The workload run, which offers every channel, meets 32,000 (the sign-off goal) | `make rate-runs` with seeds 1 to 1,000 (commit e7fda67); bench run workload |
| idle latency | at most 8 cycles | 7 (from the descriptor read to the macro's capture of the header beat) | bench run idle_latency, sign-off goal |
| busy latency | stated | 14 | bench run busy_latency |
| slot fill | reported | 75% | bench run workload |
| coverage | 90% lines and branches | partition 99.7% and 99.2%, tile 99.8% and 99.4% | sign-off coverage |
| mutants | sign-off's bars | partition 28 of 30 and 20 of 20, tile 30 of 30 and 18 of 20 | sign-off mutants |
| power | reported | partition 48.2 mW, tile 260.1 mW (*estimate*) | sign-off power_mw |
| partition clock latency and skew | reported | 258 ps and 22.0 ps | sign-off clocks |
| static IR drop, partition share | 0.8% | VDD 0.47%, VSS 0.62% (*estimate*: register files at the limits' power) | sign-off ir |
| static IR drop, top share | 1.7% | 1.06% VDD and 0.99% VSS at the worst top cell (*estimate*: the partitions' current from their abstract's pins and their own run's power) | sign-off ir |
| summed drop of both levels | 2.5% | 1.21% VDD and 1.38% VSS at the worst partition cell; 0.31% and 0.60% at the macro's pins (*estimate*, as above) | `make own-ir-sum` |
| netlist against the previous release's RTL | equal | the partition proved equal to release 2.0's RTL at 5 and at 2; release 1.1's RTL refused at both | `make release-eq`, `make release-eq-fails` |
| sign-off | SIGNOFF PASS at both levels with the release bars | partition SIGNOFF PASS (29 checks); tile SIGNOFF PASS (30 checks) | build/signoff/NAME/report.json, runs/signoff.csv |

### Derivative at `LOOKAHEAD` 2

The design descriptions set the define `ARB_LOOKAHEAD` to 2. The figures
come from the same release run of release 2.3, from commit 2a1ca88 with the
release bars (runs/signoff_release_2_3.rst), on layouts byte-identical to
release 2.2's, 2.1's and 2.0's.

| target | required | measured | from |
|---|---|---|---|
| credit-return rule | a due class first | case due_class_first passes | bench |
| core clock at SS | 941.176 ps | partition +44.7 ps, top +26.1 ps routed (*estimate*, as at 5) | sign-off slack |
| hold at FF | met | partition +17.6 ps, top +11.8 ps routed (*estimate*, as at 5) | sign-off slack |
| flat timing, four placements | met | setup +28.6 ps at SS, hold +11.9 ps at FF, 0 failing endpoints (*estimate*) | `make la2-own-flat-timing` |
| partition size | about 23,000 cells, `LOOKAHEAD` 2 to 6 accepted | 22,686 synthesized; 28,134 placed | sign-off size and placement |
| top's own size | reported | 5,610 synthesized, 11,148 placed; 96,310 logic cells in all levels | sign-off size |
| spare cells | as at 5 | as at 5; farthest standard cell 34.2 um from a spare of each function in the partition (bound 36 um), 275.0 um in the tile (bound 290 um) | floorplan checks, spare part |
| partition utilization | 54%, under 54% at placement | 52.4% placed, 53.6% routed | floorplan check, sign-off figures |
| partition budgets | the budget document's | met at both corners and in both modes | sign-off slack, doc/budgets.rst |
| floorplan of the tile | as at 5 | every part passes | `make la2-own-tile-floorplan` |
| SLVT share | at most 28% | partition 4.9%, top 5.0%, tile 4.9% | `make la2-own-vt` |
| macro pins at SS and FF | data sheet | met, worst 40.9 ps | `make la2-own-macro-pins` |
| throughput | 32,000 bytes per 1,000 cycles, "peak rate holds" at 2 to 6 | **not met** with one channel of one- and two-image messages: least 31,021, every one of 1,000 runs below 32,000; 31,866 at 3, 31,987 at 4, 31,994 at 5 and at 6. The workload run meets 32,000 | `make rate-runs` with seeds 1 to 1,000 (commit e7fda67); bench run workload |
| idle latency | at most 8 cycles | 7 | bench run idle_latency |
| slot fill | drops at 2 | 73%, against 75% at 5 | bench run workload at each value |
| coverage | 90% lines and branches | partition 100% and 99.6%, tile 100% and 99.7% | sign-off coverage |
| mutants | sign-off's bars | partition 29 of 30 and 20 of 20, tile 30 of 30 and 17 of 20 | sign-off mutants |
| power | reported | partition 47.7 mW, tile 258.4 mW (*estimate*) | sign-off power_mw |
| partition clock latency and skew | reported | 258 ps and 32.8 ps | sign-off clocks |
| static IR drop | 0.8% partition, 1.7% top, 2.5% summed | partition 0.47% and 0.60%, top 1.04% and 0.92%, summed 1.20% VDD and 1.35% VSS (*estimate*) | sign-off ir, `make la2-own-ir-sum` |
| sign-off | SIGNOFF PASS at both levels with the release bars | partition SIGNOFF PASS (29 checks); tile SIGNOFF PASS (30 checks) | build/la2/signoff/NAME/report.json, runs/signoff.csv |

### 1.125 GHz grade

The grade is release 2.0's function at `LOOKAHEAD` 5 with `core_clk` at
888.889 ps. Eight cycles to the macro take 7.1 ns, and a port moves 36 GB/s
against the link's 32 GB/s. Every other figure of the requirements is as in
the base.
The partition is laid out with the base's scripts and settings, and the
tile's ECO stage gives SLVT cells to the counters' paths
(flow/arb_tile/fast.tcl, runs/fast_grade_closure.rst). The figures come from
the same release run of release 2.3, from commit 2a1ca88 with the release
bars (runs/signoff_release_2_3.rst), on layouts byte-identical to release
2.2's and 2.1's.

| target | required | measured | from |
|---|---|---|---|
| credit-return rule | a due class first | case due_class_first passes at 888.889 ps | bench |
| core clock at SS | 888.889 ps | partition +28.2 ps, top +23.4 ps routed (*estimate*, as in the base) | sign-off slack |
| hold at FF | met | partition +16.6 ps, top +10.6 ps routed (*estimate*, as in the base) | sign-off slack |
| flat timing, four placements | met | setup +17.3 ps at SS, hold +10.7 ps at FF, 0 failing endpoints (*estimate*) | `make fast-own-flat-timing` |
| partition size | about 23,000 cells | 23,206 synthesized, 29,125 placed | sign-off size and placement |
| top's own size | about 14,000 cells | 5,620 synthesized, 10,991 after the ECO | sign-off size |
| spare cells | as in the base | 20 groups whole in the partition, farthest standard cell 34.1 um from a spare of each function (bound 36 um); 8 in the top, 274.7 um (bound 290 um) | floorplan checks, spare part |
| partition utilization | 54%, under 54% at placement | 53.7% placed, 55.1% routed | floorplan check, sign-off figures |
| die area | at most 12,920 um² partition, 70,950 um² tile | partition 12,917 um², tile 70,944 um² | sign-off goal die_area_um2 |
| floorplan of the tile | as in the base | every part passes | `make fast-own-tile-floorplan` |
| SLVT share | at most 28% | partition 10.4%, top 4.4%, tile 9.9% | `make fast-own-vt` |
| router violations, DRC, LVS | 0, stock-block classes only | 0 at both levels; DRC and LVS pass at both levels | sign-off routing, drc, lvs |
| macro pins at SS and FF | data sheet, earliest output 0 ps at FF | setup and hold met, worst 38.9 ps (least setup 213.9 ps) | `make fast-own-macro-pins` |
| throughput | 32,000 bytes per 1,000 cycles | **not met** with one channel of one- and two-image messages, as in the base (the rate is counted in cycles); the workload run meets 32,000 (the sign-off goal) | `make rate-runs`; bench run workload |
| idle latency | at most 8 cycles | 7 | bench run idle_latency, sign-off goal |
| busy latency | stated | 14 | bench run busy_latency |
| slot fill | reported | 75% | bench run workload |
| coverage | 90% lines and branches | partition 99.7% and 99.2%, tile 99.8% and 99.4% | sign-off coverage |
| mutants | sign-off's bars | partition 28 of 30 and 20 of 20, tile 30 of 30 and 18 of 20 | sign-off mutants |
| power | reported | partition 50.3 mW, tile 269.0 mW (*estimate*) | sign-off power_mw |
| partition clock latency and skew | reported | 258.4 ps and 31.9 ps | sign-off clocks |
| static IR drop, partition share | 0.8% | VDD 0.40%, VSS 0.56% (*estimate*: register files at the grade's limits' power) | sign-off ir |
| static IR drop, top share | 1.7% | 0.94% VDD and 0.81% VSS at the worst top cell (*estimate*, as in the base) | sign-off ir |
| summed drop of both levels | 2.5% | 1.17% VDD and 1.35% VSS at the worst partition cell; 0.31% and 0.60% at the macro's pins (*estimate*) | `make fast-own-ir-sum` |
| netlist against the previous release's RTL | equal | rtl/ is release 2.0's (no change since commit 8f536bc), which `make release-eq` proves the base's netlist equal to; the grade's own netlist passes sign-off's rtl check against it (281 of 281 outputs, 2,976 of 3,168 next states proved, 0 differences in 64 random runs) | sign-off rtl, `make release-eq` |
| sign-off | SIGNOFF PASS at both levels with the release bars | partition SIGNOFF PASS (29 checks); tile SIGNOFF PASS (30 checks) | build/fast/signoff/NAME/report.json, runs/signoff.csv |

### Read-only write ECO (release 2.2)

A write to ID (0x000) or STATUS (0x004) ends with the two-cycle ERROR
response of a refused access and changes nothing (the interface
specification, section Registers). The change is one term of the slave's
`refused`, made on the routed tile of each configuration with ten spare
gates and no other cell, from one change file (eco/ro_write/change.txt).
The RTL and bench changes are patches in eco/ro_write/ on a copy, and the
trunk stays release 2.1's. The figures come from release 2.3's release
run, from a clean clone of commit 2a1ca88 with the release bars
(runs/signoff_release_2_3.rst), on the ECO layouts of release 2.2, beside
release 2.1's figures of the same tile.

| figure | `arb_tile_ro_write` | `arb_tile_la2_ro_write` | `arb_tile_fast_ro_write` | from |
|---|---|---|---|---|
| writes to ID and STATUS | the two-cycle ERROR response, with no wait state, of any refused access | as in the base | as in the base | the ECO's register test; release 2.1's slave fails it on both writes |
| spares used | 10, of `spare_07` and `spare_05` | the same 10 | the same 10 | change list |
| cells added, removed, resized, moved | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | sign-off frozen and goals |
| nets rerouted | 23, bound 23 | 23 | 23 | sign-off goals |
| layers changed | M1 to M5 with V1 to V4; V5 and M6 to M9 kept | as in the base | as in the base | change list, sign-off frozen |
| clock arrival at the partitions' and the macro's pins | +1.9 ps at SS, +0.9 ps at FF (coupling to the `core_clk` port's net) | within 0.02 ps | within 0.02 ps | the stage's clock report |
| tile setup SS / hold FF | +16.3 / +11.7 ps (2.1: +16.3 / +9.9) | +26.1 / +11.8 ps (2.1: +26.1 / +11.8) | +25.1 / +10.6 ps (2.1: +23.4 / +10.6; the input budget of `xb1_valid` now counts from another register's clock, 1.7 ps earlier) | sign-off slack |
| flat setup SS / hold FF | +16.0 / +3.6 ps (2.1: +16.0 / +3.5) | +28.6 / +11.9 ps (2.1: +28.6 / +11.9) | +17.3 / +10.7 ps (2.1: +17.3 / +10.7) | `make eco-ro-write-own` |
| spare distance over the unused spares | 276.5 um (bound 290 um) | 277.0 um | 276.9 um | floorplan check with the change list |
| sign-off | SIGNOFF PASS with the release bars (31 checks: the trunk tile's 30 and frozen) | the same, 31 checks | the same, 31 checks | report.json of each level's sign-off, runs/signoff.csv |

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model and
directed cases (model/, tests/cases/), the Murphi models, the RTL of both
levels (rtl/) with the window rotation at `LOOKAHEAD` = 2 and the
credit-return rule with due classes first, the self-checking testbench (tb/,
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
with its failing inputs, and the peak-rate runs at 2 to 6 with their
failing input. On a fresh clone of commit a4ff8a4 with `HOME` unset it
passed 25 of 25 steps in 22 minutes. The later commits change only the
README, the release history and the release record, and `make doc-check`
passes on them. The RTL is frozen at commit 8f536bc, with the bench passing at
both values and at both periods. The tile's drop analysis assumes a regular bump
array and the macro's own pads (doc/floorplan_tile.rst, sections Feed points
and Sizing).

Open: the peak rate of one flit in 8 cycles with one channel of small
messages, at every `LOOKAHEAD` (listed under known limits). Nothing is in
signoff/pending, at any of the nine levels.

Known limits of the grade's margin work, in its run record
(runs/fast_grade_closure.rst):

- The grade's partition meets with +28.2 ps. Its next paths, in the slot
  arbiter and the lookahead, moved by up to 26 ps between layouts in the
  margin work, so a change that shifts the partition's cells can cost
  margin there although it gains on the path it aims at.
- The grade's tile is set by the crossbar's valid inputs into a partition
  (+23.4 ps), through two hold buffers that the partition's input hold asks
  for. The counter paths of `tile_regs` start at +33.8 ps, and registering
  the status bits at the top, an RTL change, would take them out of the
  worst group.
- The least SS setup at the macro's pins, +213.9 ps at `port_en`, belongs
  to a path from the core reset synchronizer that no step works on, and
  moves with the buffering of the reset's fan-out.

Known limits, each written down where it belongs:

- Flat hold at FF at 5 is +3.5 ps, met with a thin margin, on paths from the
  crossbar's inputs into the partitions' ingress registers.
- The mutant that holds the queue's `cell_left` at 1 on a write survives the
  bench at 5 and at 2. It matters only if a half is written again at the
  next edge after its last free cell, with 65 images of one half held or
  credited against a limit of 64, which no stimulus within the credits can
  reach. The queue's unit test, which drives the queue directly, catches it
  (doc/verification.rst).
- The tile's draw keeps survivors that no test can show: the reset of
  `beat_loaded` and `beat_sop` stuck at 1 in `ingress` at both values, and at
  2 the queue's tail update on a removal, which writes the value already
  there whenever it acts and which sign-off's proof did not finish in its
  time (doc/verification.rst, Coverage and mutants at LOOKAHEAD 2).
- The requirement of one flit in 8 cycles is not met at any `LOOKAHEAD`
  when one channel carries only messages of one or two images. A flit kind
  is wanted only for a landed window entry, so when the last beats of a flit
  take the landed entries, the boundary finds only entries in flight and the
  next flit starts one edge late. The least rates in 1,000 runs at each value
  are 31,021 bytes per 1,000 cycles at 2 and 31,994 at 5, against the link's
  30,118 (the interface specification, section Pipeline timing;
  runs/arb_port_peak_rate.rst). Mending it changes the pack rules, the RTL
  and every layout. The sign-off goal `bench_port_bytes_per_kcycle` is taken
  from the workload run, which meets 32,000, so signoff/pending has no row
  for it.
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
| `make rate-runs`, `make rate-check`, `make rate-input-fails` | the partition's peak rate with one channel of small messages at `LOOKAHEAD` 2 to 6 (`RATE_SEEDS`, 1 to 100 by default); six seeds, passing while the listed miss at 2 holds (in CI); the input condition failing on early grants |
| `make rule-released-fails`, `make rule-request-fails` | the rule's failing inputs: each patch of tests/ on a copy of rtl/, with which the bench must fail |
| `make port-check-spares-fails`, `make tile-check-spares-fails` | the spare check's failing inputs |
| `make release-eq` | the netlist at 5 and at 2 against release 2.0's RTL |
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
spares and chains, the proof against release 2.0's RTL at 5 and 2, and each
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
