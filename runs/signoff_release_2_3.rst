Release run of 2.3
==================

Release 2.3 is commit 2a1ca88. It corrects the interface specification and
the integration notes, adds the peak-rate bench of the partition and lists
the rate that the port misses with one channel of small messages. It changes
no RTL, constraint, flow script or locked limit, so its nine levels are
release 2.2's. The release run started from a fresh clone of that commit,
beside the locked limits, with an empty build folder, after ``make
python-packages``, and ran with the pinned thread counts (partition layout 6,
tile layout 4, ECO stage 4, each whole sign-off 8):

::

  make views-la2
  make views-fast
  make signoff SIGNOFF_RELEASE=1
  make la2-eco-ro-write-handoff
  make fast-eco-ro-write-handoff
  make eco-ro-write-handoff
  make signoff-la2 SIGNOFF_RELEASE=1
  make signoff-fast SIGNOFF_RELEASE=1

The derivative's and the grade's layouts were built first, from 02:27 UTC on
26 December 2026. The base's ``make signoff`` ran from 02:42 to 03:52, the
derivative's from 03:52 to 04:45 and the grade's from 04:45 to 05:41,
each with every level SIGNOFF PASS and every own check passed. The hand-offs
were built beside them.

An earlier ``make signoff SIGNOFF_RELEASE=1`` of commit f3c44fb, which has
the document changes but not the bench, ran on the same machine from 01:53
to 03:10 with the same verdicts and figures. It was not continued to the
derivative and the grade once the release commit was ready.

Verdicts
--------

Every level ran with ``--release``, which also holds its figures to
runs/signoff.csv within 2%.

========================== ============= ====== ========== =========
level                      verdict       checks setup SS   hold FF
========================== ============= ====== ========== =========
``arb_port``               SIGNOFF PASS  29     +34.2 ps   +16.4 ps
``arb_tile``               SIGNOFF PASS  30     +16.3 ps   +9.9 ps
``arb_tile_ro_write``      SIGNOFF PASS  31     +16.3 ps   +11.7 ps
``arb_port_la2``           SIGNOFF PASS  29     +44.7 ps   +17.6 ps
``arb_tile_la2``           SIGNOFF PASS  30     +26.1 ps   +11.8 ps
``arb_tile_la2_ro_write``  SIGNOFF PASS  31     +26.1 ps   +11.8 ps
``arb_port_fast``          SIGNOFF PASS  29     +28.2 ps   +16.6 ps
``arb_tile_fast``          SIGNOFF PASS  30     +23.4 ps   +10.6 ps
``arb_tile_fast_ro_write`` SIGNOFF PASS  31     +25.1 ps   +10.6 ps
========================== ============= ====== ========== =========

The figures equal release 2.2's. The ECO levels add the [frozen] check to
the trunk tile's 30.

The own checks of each ``make signoff`` target passed, those on the ECO's
tile among them, with their failing inputs. ``signoff lock`` passes.

Layouts
-------

All nine DEFs are byte-identical to release 2.2's (first 16 digits of the
SHA-256), so the release's figures are release 2.2's.

========================= ====================================== =================
configuration             DEF                                    2.2 and 2.3
========================= ====================================== =================
base                      arb_port/6_route.def                   033e2fd571394dea
base                      arb_tile/7_eco.def                     2607ca3abeef81f2
base                      arb_tile_ro_write/8_ro_write.def       c1c9653dfebd1ecb
derivative                la2/arb_port/6_route.def               147ee82bf57f3bba
derivative                la2/arb_tile/7_eco.def                 10a2b198285883c3
derivative                la2/arb_tile_ro_write/8_ro_write.def   514cdb2922683966
grade                     fast/arb_port/6_route.def              70fc5876825b17df
grade                     fast/arb_tile/7_eco.def                f5f1c655b9562bd2
grade                     fast/arb_tile_ro_write/8_ro_write.def  75763a3726795fd4
========================= ====================================== =================

Own checks
----------

The own checks gave release 2.2's figures in every configuration.

======================== ================ ================ ================
figure                   base             derivative       grade
======================== ================ ================ ================
flat setup SS / hold FF  +16.0 / +3.5 ps  +28.6 / +11.9 ps +17.3 / +10.7 ps
ECO flat setup / hold    +16.0 / +3.6 ps  +28.6 / +11.9 ps +17.3 / +10.7 ps
summed drop VDD / VSS    1.21 / 1.38%     1.20 / 1.35%     1.17 / 1.35%
======================== ================ ================ ================

The summed drop is the partition's worst cell and the top's worst landing,
for example in the base 0.473% and 0.73% on VDD and 0.618% and 0.76% on
VSS::

  irsum: VDD: partition's worst cell clkbuf_leaf_57_core_clk at (65.124, 103.14), 3.31 mV (0.473%, budget 0.8%)
  irsum: VDD: top's drop at u_port0: worst landing 5.14 mV (0.73%) at (3.702, 104.660); sign-off's joined node 2.54 mV
  flat: FF hold: worst 3.5 ps, total negative 0.0 ps, 0 failing of 35686 endpoints

Hand-offs and CI
----------------

The three hand-offs of the ECO's tiles were built from the run, each with
26 files and the change list in its notes, and each read back (46 read-back
lines). CI (``.ci/run`` with ``HOME`` unset) passed 25 of 25 steps on a
fresh clone of commit a4ff8a4 in 22 minutes, the new ``rate-check`` and
``rate-input-fails`` among them. Commit 2a1ca88 changes only the README and
the release history after it, and ``make doc-check`` passes on it.

The peak-rate figures of the release are those of
runs/arb_port_peak_rate.rst. The bench is not part of sign-off, and the
release run did not repeat the 5,000 runs.
