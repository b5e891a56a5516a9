Peak rate with one channel of small messages
============================================

The requirements ask each port to move one flit in 8 cycles, 32,000 bytes
per 1,000 cycles with ``tx_ready`` high, at every ``LOOKAHEAD`` from 2 to 6
("peak rate holds"). The sign-off goal ``bench_port_bytes_per_kcycle`` is
taken from the workload run, which offers all three channels. These runs
keep one channel full of small messages instead. The bench is described in
the verification plan, section Peak rate with one channel.

Release 2.3 missed the rate with this traffic at every value. Release 2.4
starts the next flit of a chain at the boundary while a class with a credit
holds a message (commit b3e5621), and every run carries 32,000.

The miss of release 2.3
-----------------------

Rule 2 of the pack rules wanted a flit kind only for an open message, a
landed window entry whose class holds a credit, or a due return. A class
holds at most ``max(1, LOOKAHEAD-2)`` entries, each usable two edges after
its read. When the last beats of a flit take the landed entries of the only
busy channel, the boundary finds only entries in flight, no kind is wanted,
and the flit starts one edge later although messages with credits wait.

Seeds 1 to 1,000 at each value with one- and two-image messages of random
classes (``make rate-runs``, commit e7fda67), the channel being the seed
modulo 3:

=========== ================== ================== ============ ===========
LOOKAHEAD   bytes per kcycle   mean               runs below   least held
                                                  32,000
=========== ================== ================== ============ ===========
2           31,021 to 31,411   31,259             1,000        29
3           31,866 to 31,987   31,943             1,000        28
4           31,987 to 32,000   31,999             389          27
5           31,994 to 32,000   32,000 (rounded)   26           26
6           31,994 to 32,000   32,000 (rounded)   22           25
=========== ================== ================== ============ ===========

Release 2.3 listed these least figures as the miss. They were the least of
one set of random runs, not the worst that the rules allow. With one class
of one-image messages, which the interface allows, a class holds one entry
at 2 to 4 (two at 4) and the entries read after the last beats land after
the boundary, so every flit took 9 edges: 28,445 bytes per 1,000 cycles at
2, 3 and 4 (the bench's ``+one_class`` traffic on release 2.3's rule, seeds
1 and 2, below), which is below the link's 30,118.

The mend
--------

Release 2.4 keeps a chain in the slot arbiter, set at the decision of beat 7
and kept over boundaries without a start while a class is waiting (a credit
and a message whose header is not placed, landed, in flight or queued). On
a chain a waiting class wants its kind, so the flit starts at the boundary
and its first beats stay empty until an entry lands. A flit at an idle port
still needs a landed entry, so the idle latency (7) and the idle port's slot
0 and 1, which the locked bench checks, are unchanged. The rule is in the
interface specification, section Pack rules, rule 2.

Figures
-------

``make rate-runs RATE_SEEDS="1 ... 1000" RATE_JOBS=3`` at commit 78f1a5e
(the RTL of b3e5621 and the bench with ``+one_class``), both traffics, about
5 minutes of runs in all:

=========== =========== ================== ============ ===========
traffic     LOOKAHEAD   bytes per kcycle   runs below   least held
                                           32,000
=========== =========== ================== ============ ===========
mixed       2           32,000             0            29
mixed       3           32,000             0            28
mixed       4           32,000             0            27
mixed       5           32,000             0            26
mixed       6           32,000             0            25
one class   2           32,000             0            29
one class   3           32,000             0            29
one class   4           32,000             0            28
one class   5           32,000             0            27
one class   6           32,000             0            26
=========== =========== ================== ============ ===========

No run had a late start. The summary lines::

    rate: LOOKAHEAD 2: 1000 runs, 32000 to 32000 bytes per kcycle, 0 miss, 0 with a missed boundary (up to 0), fewest held 29
    rate: LOOKAHEAD 6: 1000 runs, 32000 to 32000 bytes per kcycle, 0 miss, 0 with a missed boundary (up to 0), fewest held 26

The failing input
-----------------

``make rate-landed-fails`` applies tests/kind_landed_only.patch, which
restores release 2.3's rule 2 in a copy of rtl/, and runs seeds 1 and 2.
Every run missed::

    rate: LOOKAHEAD 2: 2 runs, 31251 to 31267 bytes per kcycle, 2 miss, 2 with a missed boundary (up to 234), fewest held 29
    rate: LOOKAHEAD 3: 2 runs, 31936 to 31942 bytes per kcycle, 2 miss, 2 with a missed boundary (up to 20), fewest held 28
    rate: LOOKAHEAD 2: 2 runs, 28445 to 28445 bytes per kcycle, 2 miss, 2 with a missed boundary (up to 1111), fewest held 29
    rate: LOOKAHEAD 3: 2 runs, 28445 to 28445 bytes per kcycle, 2 miss, 2 with a missed boundary (up to 1111), fewest held 29
    rate: LOOKAHEAD 4: 2 runs, 28445 to 28445 bytes per kcycle, 2 miss, 2 with a missed boundary (up to 1111), fewest held 28

The first two lines are the mixed traffic, the last three one class. The
same runs on the trunk, ``make rate-check`` with seeds 1 to 6 of both
traffics at 2 to 6, all carry 32,000.

Not checked
-----------

- The bench holds at least 24 messages at every edge of the window, not the
  27 or 28 that the traffic of the issue names, because its crossbar sends
  one message a cycle and a beat can place two. The least held is 25, at 6
  with the mixed traffic.
- The bench runs in Verilator, which has no unknown values. Each run starts
  from random values for its seed instead.
- The grade at 888.889 ps was not run. The rate is counted in cycles and its
  RTL is the base's, so its figures are those at 5.
- ``tx_ready`` stays high in these runs. With ``tx_ready`` low at a boundary
  the chain lasts while a class is waiting; no run here drops ``tx_ready``.
