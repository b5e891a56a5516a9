Peak rate with one channel of small messages
============================================

The requirements ask each port to move one flit in 8 cycles, 32,000 bytes
per 1,000 cycles with ``tx_ready`` high, at every ``LOOKAHEAD`` from 2 to 6.
The sign-off goal ``bench_port_bytes_per_kcycle`` is taken from the workload
run, which offers all three channels and meets 32,000. These runs keep one
channel full of messages of one or two images instead, and the port misses
the rate at every value.

The runs were made with ``make rate-runs RATE_SEEDS="1 ... 1000"`` at commit
e7fda67, four at a time, in about 90 seconds, and repeated with the same
figures after commit f7395cc. The bench is described in the verification
plan, section Peak rate with one channel.

Cause
-----

Rule 2 of the pack rules wants a flit kind only for an open message, a
landed window entry whose class holds a credit, or a due return. A class
holds at most ``max(1, LOOKAHEAD-2)`` entries, each usable two edges after
its read. When the last beats of a flit take the landed entries of the only
busy channel, two headers in a beat at 4 to 6, the boundary finds only
entries in flight. No kind is wanted, and the flit starts one edge later,
although many messages with credits wait in the queue. At 2 and 3 this
happens often, because a class alone holds one entry. At 5 and 6 it happens
mostly at the second boundary after the grants start, while few classes hold
credits. A seed at 5 shows one in steady state::

    rate: late start at edge 3872 (window edge 3825), after edge 3868 held 2 waiting headers of class 8 with 249 credits
    rate: 1 of 1 late starts missed a boundary with a message that could go
    RATE MISS lookahead 5 chan 2 seed 647 bytes_per_kcycle 31997 late_starts 1 missed_boundaries 1 held_min 26

At 2 the worst run loses 306 edges in 10,000::

    rate: late start at edge 154 (window edge 106), after edge 150 held 8 waiting headers of class 4 with 253 credits
    rate: 306 of 306 late starts missed a boundary with a message that could go
    RATE MISS lookahead 2 chan 1 seed 307 bytes_per_kcycle 31021 late_starts 306 missed_boundaries 306 held_min 29

Figures
-------

Seeds 1 to 1,000 at each value, the channel being the seed modulo 3.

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

Every late start in the 5,000 runs was a missed boundary: the decision found
a waiting header of a class with a credit. Of the 27 late starts at 5, 21
came at window edge 9, five more by edge 42, and one at edge 3825. At 6 all
24 came by edge 42. At 4 they are spread over the whole window. Every figure
is above the link's 30,118, so the macro still paces the port with
``tx_ready`` in normal use.

Decision
--------

The miss is listed, not mended. Mending it means wanting a kind for an
entry in flight, or reading a class's next message sooner, which changes the
pack rules of the interface specification, the reference model and its
cases, the RTL, and so every layout and sign-off of the nine levels. The
README's tables and known limits, the interface specification (section
Pipeline timing) and the specification's rate paragraph state the miss.
No sign-off goal is measured on this traffic, so signoff/pending has no row
for it. ``make rate-check`` in CI fails if a run at 2 reaches 32,000, so the
listing cannot go stale unseen.

Not checked
-----------

- A bar of 27 messages held at every edge is not reached at 5 and 6. The
  bench's crossbar sends one message a cycle while a beat can place two, so
  the held count dips to 26 at 5 and 25 at 6. The bench requires 24, which
  keeps every class's list longer than the window. With 27 as the bar, 66
  runs of 100 at 5 and all at 6 were refused.
- The bench runs in Verilator, which has no unknown values. Each run starts
  from random values for its seed instead.
- The grade at 888.889 ps was not run. The rate is counted in cycles and the
  RTL is the base's, so its figures are those at 5.
