Sign-off runs of release 2.4
============================

Release 2.4 is commit 1e5eb5e. It changes the partition's RTL (the flit
chain, commit b3e5621),
so every level was laid out and signed off again. The layouts and the
record of their figures come from whole sign-off runs with ``--record``;
the nine levels were then signed off again with the release bars.

Record runs
-----------

A fresh clone of commit 5129aa5 sat beside the locked limits with an empty
build folder linked to /var/cache, after ``make python-packages``, with the
pinned thread counts (partition layout 6, tile layout 4, ECO stage 4) and
12 cores for each whole sign-off:

::

  make views-la2                                  (stopped, below)
  make views-fast
  make signoff SIGNOFF_RECORD=1 SIGNOFF_WHOLE_CORES=12
  make signoff-fast SIGNOFF_RECORD=1 SIGNOFF_WHOLE_CORES=12

The derivative's record run was ``make signoff-la2 SIGNOFF_RECORD=1
SIGNOFF_WHOLE_CORES=10`` in the main build, on the files of commit 5129aa5
with documents changed and not yet committed, because the clone's first layout of the
derivative had been stopped before commit 5129aa5 gave it its settings
(section The derivative's partition, below). Its
DEFs are byte-identical to the ones that the clone built later from
5129aa5 for the release-bar runs.

Times on 26 December 2026, UTC: the base from 07:33 to 08:31, the
derivative from 08:16 to 09:12 and the grade from 08:54 to 09:46. No two
levels' sign-offs ran at once; the own checks at the end of one target ran
beside the first sign-offs of the next.

Each sign-off ran with ``--record``, so its record check is not applicable,
and every level ended SIGNOFF PASS:

============================ ============= ====== ========== =========
level                        verdict       checks setup SS   hold FF
============================ ============= ====== ========== =========
``arb_port``                 SIGNOFF PASS  28     +42.5 ps   +17.6 ps
``arb_tile``                 SIGNOFF PASS  29     +39.6 ps   +12.1 ps
``arb_tile_ro_write``        SIGNOFF PASS  30     +39.6 ps   +12.1 ps
``arb_port_la2``             SIGNOFF PASS  28     +36.0 ps   +13.1 ps
``arb_tile_la2``             SIGNOFF PASS  29     +27.4 ps   +10.3 ps
``arb_tile_la2_ro_write``    SIGNOFF PASS  30     +27.5 ps   +10.4 ps
``arb_port_fast``            SIGNOFF PASS  28     +27.4 ps   +16.2 ps
``arb_tile_fast``            SIGNOFF PASS  29     +32.9 ps   +9.1 ps
``arb_tile_fast_ro_write``   SIGNOFF PASS  30     +32.9 ps   +9.1 ps
============================ ============= ====== ========== =========

Release 2.3's figures were +34.2, +16.3 and +16.3 ps of setup in the base,
+44.7, +26.1 and +26.1 ps in the derivative and +28.2, +23.4 and +25.1 ps
in the grade. The tiles gain most, since the partitions' reset pins now
have a driver of their own (runs/arb_tile_reset_clone.rst).

The own checks of each target passed: ``signoff: every level SIGNOFF PASS
and every own check passed`` ends each of the three logs. runs/signoff.csv holds the figures (commit e0c6bb3).

Layouts
-------

First 16 digits of the SHA-256 of each DEF:

========================= ====================================== =================
configuration             DEF                                    SHA-256
========================= ====================================== =================
base                      arb_port/6_route.def                   2e6c160a6f1f8e2f
base                      arb_tile/7_eco.def                     8468260a3b0a0795
base                      arb_tile_ro_write/8_ro_write.def       727a7b8f21ba8dd3
derivative                la2/arb_port/6_route.def               e9ffe179973c4350
derivative                la2/arb_tile/7_eco.def                 c7a3b6139f82f351
derivative                la2/arb_tile_ro_write/8_ro_write.def   fae6fa00f10ff100
grade                     fast/arb_port/6_route.def              1399f26dc38c5da9
grade                     fast/arb_tile/7_eco.def                04a41cdda01aa0e3
grade                     fast/arb_tile_ro_write/8_ro_write.def  b7b166d5293bb053
========================= ====================================== =================

The main build, laid out from the working tree on the way, gave the same
DEFs for the base and the derivative.

The derivative's partition
--------------------------

The clone's first ``make views-la2`` (commit 43dee7c) stopped in the
partition's detailed route, at 150 to 200 violations after twelve
iterations, and was ended. The cause and the setting that mends it are in
the message of commit 5129aa5: the band where the record SRAMs' pins meet
the CRC region's north edge held 153 of 218 tracks of overflow. With the
region's edge at 84.0 um the partition routes with 0 violations in 77 s.

The read-only write ECO
-----------------------

The ECO stage made the change of eco/ro_write/change.txt on each new tile
with ten spare gates and no other cell. It chose ``spare_05`` and
``spare_04`` in the base and ``spare_07`` and ``spare_05`` in the derivative
and the grade, and rerouted 23 nets in each (10 made, 11 buffered port
nets, 2 tie nets). The clock arrival at the partitions' and the macro's
clock pins moved by at most 0.01, 0.06 and 0.03 ps.

In the base three of the tapped nets had wiring on M6 (net3, net7, net8)
and M7 (net8), which the new route up to M5 replaces, so the change list
names M1 to M7 with V1 to V6. The first sign-off configuration of the base
ECO kept V5 to M9 and would have failed its frozen check; commit ccdf1e4
keeps V7 to M9 in the base and leaves the derivative and the grade, whose
changes stay on M1 to M5, as they were.

Own checks
----------

============================= =================== =================== ===================
check                         base                derivative          grade
============================= =================== =================== ===================
flat setup SS / hold FF       +36.2 / +10.9 ps    +25.9 / +10.5 ps    +18.7 / +10.4 ps
flat, ECO tile                +36.2 / +9.3 ps     +26.0 / +10.5 ps    +18.7 / +7.9 ps
summed drop VDD / VSS         1.22% / 1.40%       1.33% / 1.44%       1.21% / 1.37%
SLVT share, whole tile        7.1%                4.6%                8.4%
macro pins, worst             47.0 ps             43.5 ps             42.1 ps
spares, partition / tile      33.95 / 274.6 um    34.0 / 275.4 um     34.25 / 275.0 um
release-eq                    equal at 5 and 2    (base only)         (base only)
============================= =================== =================== ===================

Hand-offs
---------

``make eco-ro-write-handoff``, ``la2-eco-ro-write-handoff`` and
``fast-eco-ro-write-handoff`` ran in the clone from 09:32 to 09:46, beside
the release-bar runs below. Each built 27 files and read them back (46
read-back lines each), and each log ends ``handoff: every view in
build/.../arb_tile_ro_write/handoff read back``.

Release-bar runs
----------------

The fresh clone, updated to commit e0c6bb3 (runs/signoff.csv with the
recorded figures; every other file as at 5129aa5 but documents and
pictures), built the
derivative's layouts (``make views-la2``, 09:15 to 09:22, byte-identical to
the main build's) and ran each level's sign-off with ``--release`` and 12
cores, one at a time:

::

  signoff run --release [-D la2=build/la2 | -D fast=build/fast] signoff/NAME.toml -j 12 --out DIR/NAME

========================== ============= ====== ================
level                      verdict       checks UTC
========================== ============= ====== ================
``arb_port``               SIGNOFF PASS  29     09:29 to 09:37
``arb_tile``               SIGNOFF PASS  30     09:37 to 09:47
``arb_tile_ro_write``      SIGNOFF PASS  31     09:47 to 09:58
``arb_port_la2``           SIGNOFF PASS  29     09:58 to 10:06
``arb_tile_la2``           SIGNOFF PASS  30     10:17 to 10:28
``arb_tile_la2_ro_write``  SIGNOFF PASS  31     10:28 to 10:40
``arb_port_fast``          SIGNOFF PASS  29     10:40 to 10:51
``arb_tile_fast``          SIGNOFF PASS  30     10:51 to 11:05
``arb_tile_fast_ro_write`` SIGNOFF PASS  31     11:05 to 11:19
========================== ============= ====== ================

The record check of every level found its figures within 2% of
runs/signoff.csv, and nothing was open.

The first four ran with ``--out build/release/NAME``. The derivative's tile
then failed (10:06 to 10:16, 26 checks passed; failed: power, ir, levels,
record): a tile's configuration reads its partition's report from the
configuration's own sign-off folder, build/la2/signoff/arb_port_la2, which
the clone did not have, since the derivative's record run had been made in
the main build. The partition's release-bar folder was copied there, the
ECO level's run that had started was stopped, and the remaining five levels
ran into their configurations' own folders, so that each tile read its
partition's release-bar report. The base's tile and ECO tile read the
partition's report of the base's record run, in build/signoff/arb_port,
whose figures the partition's release-bar run repeated within the record's
2%.

CI
--

``.ci/run`` with ``HOME`` unset passed 26 of 26 steps on a fresh clone of
commit ad749f6 (07:42 to 08:10, beside the base's record run) and again on
a fresh clone of commit e413795 (10:30 to 10:56, 1,589 s, beside the
release-bar runs).

Not done
--------

- The record runs of the base and the grade ran with 12 cores for each
  whole sign-off, the derivative's with 10, and the release-bar runs with
  12, not the 8 of earlier releases.
- The release-bar runs were not a ``make signoff`` from an empty build: they
  ran each level's sign-off in the clone of the record runs, updated to
  commit e0c6bb3, whose build stamps found every layout current, and did not
  repeat the own checks, which had passed in the record runs on the same
  design files.
- The grade's worst paths were not read again for its run record.
