Verification plan
=================

The testbench ``arb_tile_tb`` drives the tile ``arb_tile`` at its own ports
and holds it to the interface specification. It was written from that
specification, not from the RTL. Crossbar drivers send messages to the four
ports under the crossbar credit rules, an AHB-Lite master reaches the
registers, and a behavioural model of the macro ``lphy_quad`` takes the
flits, drains them onto ``lane_data`` at the link rate and grants the link
partner's credits. A scoreboard decodes every flit and checks every message
against what the crossbar sent. Each run ends with ``BENCH PASS``, or with
``BENCH FAIL`` and the reason on the first failure.

The bench is compiled with the design's defines and takes ``LOOKAHEAD`` from
``ARB_LOOKAHEAD`` as the RTL does, 5 when it is not defined. It never sets a
parameter of the design. The same twelve runs pass at 5 and at 2, and only the
directed cases depend on the value, through their expected flits. They also
pass at both core periods, 0.941176 ns and the 1.125 GHz grade's 0.888889 ns.

Testbench
---------

Every file holds one module or one package.

============================= ===============================================
file                          content
============================= ===============================================
tb/arb_tile_tb.sv             top: the tile, the bench units, the tests and
                              the run control
tb/bench_pkg.sv               message and record types, the test data of
                              every image, the CRC-64, the queues between
                              bench units
tb/clock_reset_gen.sv         the three clocks and the three resets
tb/xbar_driver.sv             crossbar driver of one port, with its credit
                              accounting
tb/receive_credit_driver.sv   ``xb_rxcrd_*`` driver of one port
tb/ahb_master.sv              AHB-Lite master with pipelined transfers
tb/flit_scoreboard.sv         flit decoder and message scoreboard
tb/link_partner.sv            link-partner credit policy
tb/bench_coverage.sv          coverage report
tb/lphy_model_pkg.sv          settings and records of the macro model
tb/lphy_quad_model.sv         behavioural model of ``lphy_quad``
tb/bench.f                    file list: RTL, register-file models, bench
============================= ===============================================

The clocks run at their own periods, ``core_clk`` at ``+period_ns``
(0.941176 ns if not given), ``fab_clk`` at 2.5 ns and ``lane_clk`` at
1.0 ns, with random phases between them. A clock edge is never rounded
further than 1 ps, and the rounding does not drift. Every reset is held for
40 ns, the minimum of the interface specification, and is asserted at a
random phase of its clock, never on an edge.

The bench drives every input with a non-blocking assignment at an edge of
its clock and samples every output at the edge, so no input changes with the
edge that samples it. Edge numbers count rising edges of ``core_clk`` from
the start of the run. The bench and the macro model count them separately,
and the scoreboard checks at every cycle that both counts agree, because the
latencies subtract one from the other.

Test data
---------

The image contents, the case files and the expected flit files follow the
shared conventions of the reference model in model/. At ``LOOKAHEAD`` 5 the
bench reads ``NAME.flits`` and at 2 ``NAME.la2.flits``, and at any other value
the cases run fails. The crossbar driver
numbers the messages of each port in send order and builds every image from
the port, the message number, the image index and the byte index. The header
image also carries the descriptor byte, so the scoreboard finds the message
of any header it sees. Byte 1 of every image gives the message number modulo
256, and from byte 2 on each byte also carries the number's upper bits, so
that two messages 256 apart never have equal images. The scoreboard takes the
oldest message still waiting whose whole header image matches. Below message
256 the upper bits add nothing, so the directed cases and their expected
flits are unchanged.
The upper half of the last beat of a message with an odd image count, the
descriptor of every later beat and every field of an idle beat carry random
values, which the tile must ignore.

Crossbar driver
---------------

Each driver keeps, per channel and class, the header and image credits that
the partition holds, and sends a message only when the reserve rule of the
interface specification allows it. A message of N images costs one header
credit and N rounded up to an even number of image credits. In random runs
the driver may take a later message of another class when the oldest one
does not fit, but it never reorders one class. In the directed cases it
sends in file order.

The driver also follows the next-half bit of each queue as the interface
specification defines it. The bit is 0 after every core reset, and the
driver records the half of each message's first image when it accepts the
first beat, so the scoreboard knows the half of every image.

Every credit return must match the oldest unreturned message of its
channel and class, with its image cost, and may come no earlier than 3 edges
after the message's last beat. When two returns of one class come in one
cycle, either lane may carry the older message. While ``xb_ready`` is low the
driver drops every outstanding credit and ignores the return lanes. A
message cut by a core reset is given up, and the next message starts with
``xb_sop``. At the end of every run no credit may be outstanding.

Macro model
-----------

The model has the pins of the macro in the interface specification. It
cannot name the bench's modules, so it takes its settings from
``lphy_model_pkg`` and publishes every capture, grant and lane word there.

====================== ========================================================
behaviour              what the model does
====================== ========================================================
capture                takes each port's beat at the rising edge of ``clk``
framing                a flit is ``tx_sof`` on beat 0 and eight consecutive
                       beats. A beat without ``tx_sof`` outside a flit, or
                       ``tx_sof`` inside one, is a failure while the link is
                       up. A flit that stops short is a failure unless
                       ``port_en`` falls or the link goes down within 4 edges.
dropped flits          a partial flit at link-down, and every flit received
                       while the link is down, are dropped and published with
                       the dropped mark
FEC bytes              must be zero from the partition. The model fills byte
                       ``250 + j`` with the XOR of bytes ``j``, ``j + 6``,
                       ``j + 12`` and so on below 250.
buffer                 holds 6 flits per port and drains one lane word per
                       ``lane_clk`` cycle, one flit in 8 cycles. An empty
                       buffer sends an idle flit of 8 zero words (kind 0).
``tx_ready``           high while 2 or more places are free. A flit whose
                       beat 0 is captured at edge ``x`` must have found
                       ``tx_ready`` high as driven at edge ``x - 7`` (the
                       decision two edges after the model's output, through
                       the station, and beat 0 five edges after the
                       decision). A flit that does not fit the buffer is a
                       failure.
ready modes            ``READY_LEVEL`` drives ``tx_ready`` from the buffer
                       level, which throttles each port to the link rate.
                       ``READY_ALWAYS`` never holds it low and lets the buffer
                       grow without limit.
link-up                ``link_up`` rises 40 ``lane_clk`` cycles after
                       ``port_en`` rises (32 at least), and no sooner than 64
                       cycles after it fell or after ``lane_rst_n`` was
                       asserted. A link that goes down flushes the buffer.
                       Unlike the data sheet, the model lets a reset win: the
                       link falls at the first ``lane_clk`` edge after
                       ``port_en`` falls, and at once when ``lane_rst_n`` is
                       asserted, however soon after it rose.
credit grants          one grant a cycle on ``lpp_crd_*`` while the link is
                       up, first the credits set for link-up, from the first
                       cycle after ``link_up`` rises, then any the bench
                       queues
timed grants           a grant that the bench queues for a stated edge goes
                       out at that edge, ahead of the others. One still
                       queued after its edge, or due while the link is down,
                       is a failure.
link edges             the edges at which the model sees each link rise and
                       fall, which the timed cases use
ready hold             the bench can hold ``tx_ready`` low at any edge, or
                       from the capture of beat 0 of the Nth flit on, which
                       stops a port after exactly N flits
ready gap              with ``+ready_gap=N`` the model holds ``tx_ready`` low
                       after every N-1 flits of a port for 9 edges, so that
                       the next flit starts 16 edges after the last one
                       instead of 8. Each port then carries at most N-1
                       flits in N flit times. Off by default.
port enables           ``port_en`` must be low at edges 1 to 18 after a timed
                       release of ``core_rst_n`` and high at edge 19
====================== ========================================================

Scoreboard
----------

The scoreboard decodes every flit that the macro captures, kept or dropped,
and compares every lane word on ``lane_data`` with the flit it came from and
its FEC bytes, so each flit on the lanes is checked byte for byte. It checks
the following in every run:

- the flit header: kind 1 or 2, reserved bits zero, and a ``continued``
  field equal to the images left of the open message of that kind;
- the CRC-64 of bytes 0 to 241, as the interface specification defines it,
  and zero FEC bytes from the partition;
- slot 0 empty or holding a short header, and empty ahead of continued data;
- no beat with two images from one half of one queue (rule 6), with the
  half of each image taken from the driver's record;
- data images right after their header, continuing into the next flit of the
  same kind from slot 1;
- .io messages only in .io flits, .cache and .mem messages only in cache/mem
  flits;
- every image of every message exactly as sent, every message delivered once
  and in order within its class;
- no header beyond the link-partner credits granted in the link session, a
  grant counting from 6 edges after the model drives it;
- every credit-return field: 0x000F with nothing owed, otherwise a used class
  and no more than the credits given before beat 7, and at least those given
  12 edges before it (the whole accumulated count);
- the first flit of every link session starting with no continued data
  (rule 10), and no flit dropped outside a reset;
- no beat captured by the macro from the first edge after core reset
  assertion until release, and ``xb_ready`` low at every edge of a core reset;
- ``xb_ready`` low at edges 1 to 3 after a timed release of ``core_rst_n``
  and high at edge 4.

A release of ``core_rst_n`` is timed when it comes more than 5 ps from
every ``core_clk`` edge, so that no edge can take it early or late. Every
release at a random phase is timed, and so is nearly every power-on.

At the end of a run every message must have reached the macro whole, unless
a reset or link-down lost it: a core reset loses every message not yet
delivered, and a link-down loses the messages in dropped flits and the rest
of an open message. Every captured flit must have reached the lanes and every
receive credit must have been returned.

Runs
----

You run the bench from the project root, once for each line of the table,
because it reads tests/cases/. Sign-off adds the configuration's core period
last, ``+period_ns=0.941176`` for the base and the derivative. The 1.125 GHz
grade (designs/arb_port_fast.json and design_fast.json) runs every line of
the table with ``+period_ns=0.888889``, which changes only the core clock's
ratio to ``fab_clk`` and ``lane_clk``. Each run has a watchdog of 53,125
``core_clk`` cycles of simulated time (50 us at 0.941176 ns), which
``+watchdog_ns=N`` replaces. The durations are wall-clock times in Verilator
on one thread.

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 16 8

   * - plusargs
     - what the run does and checks
     - design review
     - figures
     - seconds
   * - ``+test=workload``
     - Sustained random traffic on all ports, channels, classes and image
       counts with random receive credits, the macro never holding
       ``tx_ready`` low and the partner returning every credit it sees used.
       Measures a window of 6,000 cycles after 400 of warm-up, and fails
       below one flit in 8 cycles on any port. Every queue takes some 3,000
       images, so its storage wraps many times.
     - DR-02, DR-10
     - ``port_bytes_per_kcycle``, ``slot_fill_pct``
     - 0.5
   * - ``+test=throttle``
     - The same traffic with the macro throttling ``tx_ready`` to the link
       rate. Measures a window of 4,000 cycles after 600 of warm-up. Fails
       below the throttle bar, the link's rate at the run's core and lane
       periods less 318 bytes per 1,000 cycles (section Throttle bar), and
       then on any idle lane flit in the window (a link underrun).
     - DR-12
     - printed, not a figure
     - 0.3
   * - ``+test=idle_latency``
     - One message at a time on every port, channel and class, with 1, 2 and
       5 images and short or full headers. Fails above 8 edges, and when a
       short header misses slot 0 or a full one slot 1.
     - DR-03, DR-04
     - ``idle_latency_cycles``
     - 0.1
   * - ``+test=busy_latency``
     - A one-flit message, then one of the other kind at 14 offsets, in both
       directions on every port. Counts the second message when it follows
       the first flit, and fails above 15 edges.
     - DR-04
     - ``busy_latency_cycles``
     - 0.1
   * - ``+test=cases``
     - Every directed case of tests/cases, byte for byte against its
       expected flits at the design's ``LOOKAHEAD``, then 300 cycles with no
       further flit. The timed cases are also held to the edge of every
       message, grant, link-down and flit (see Directed cases below).
     - DR-02, DR-03, DR-06, WR-1 to WR-3, CR-3
     -
     - 1.0
   * - ``+test=registers``
     - Reset values, RW and RO registers, and the four counters of every
       port exactly. Single messages at idle ports, messages held behind
       ``tx_ready`` for some 60 edges and a burst are counted between two
       quiet edges, and FLITS, FILLED, EMPTY and STALL must equal the
       flits, slots and stall edges seen at the macro. Clears while STALL
       counts every edge, ERROR for unlisted and unaligned addresses, other
       sizes and accesses during core reset (refused writes change
       nothing), and eight back-to-back transfers with an ERROR among them.
     -
     -
     - 0.2
   * - ``+test=resets +verilator+rand+reset+2 +verilator+seed+11``
     - From a random start state: core, fabric and lane reset alone and all
       together in mid-traffic, a core reset at an idle tile, and core and
       fabric reset in each cycle of a register access through the bridge,
       with accesses in the first cycle after every reset. Checks that ready
       outputs fall at once, that links go down for core and lane resets and
       stay up otherwise, that register values survive a fabric reset, and
       that every later message is delivered once. Then a core reset at 12
       offsets from the decision of beat 0 of a flit, so that every beat is
       cut in every pipeline stage. Then 24 rounds that stop every port
       after 1 to 4 flits of 5-image .io, .cache or .mem messages with full
       headers, which leaves a message open with as many images left, and
       take the links down to discard it while the crossbar sends into the
       freed cells. The first 12 rounds send one class, the other 12 two
       classes in turn, since at ``LOOKAHEAD`` 2 one class alone leaves only
       2 or 4 images open. Ends with the full-queue sequence of the credit
       run.
     - DR-05, DR-08, R2-4
     -
     - 1.7
   * - ``+test=credits``
     - Receive credits at idle ports at timeouts of 8, 32, 100 and 255 and
       thresholds of 10 and 64, and all nine classes at once. A class
       withheld until 60 messages of another class have passed it, within
       the crossbar reserve. Five credits granted in the first cycle after
       link-up, all used. A message beside one and two blocked classes, and
       1-image messages among 5-image messages of a blocked class. Each of
       the nine classes alone at timeouts of 200, 100, 65 and 40 on ports 0
       to 3, returned exactly 14 edges after the timeout. Every field of
       every port with messages flowing, against both arms of Pack rule 9
       (section Credit-return rule). Messages to
       disabled ports with random idle cycles between them. Then every
       queue filled with 32 messages of 4 images, which use every crossbar
       credit and every cell, and emptied one message of each channel at a
       time while the crossbar refills its cells.
     - DR-01, DR-06, DR-07, R2-1 to R2-3, CR-4, CR-6
     -
     - 0.4
   * - ``+test=weights +seed=2``
     - Random traffic at a random .io weight (0 to 15) on each port, then
       3,000 cycles with ``tx_ready`` held low now and then and the partner's
       credits returned late.
     -
     -
     - 0.4
   * - ``+test=weights +seed=3 +io_weight=0``
     - The same with cache/mem always first.
     -
     -
     - 0.4
   * - ``+test=resets +seed=5``
     - The reset run from the ordinary start state, with other phases.
     - DR-05, DR-08, R2-4
     -
     - 1.2
   * - ``+test=credits +seed=6``
     - The credit run with other classes and sizes.
     - DR-01, DR-06, DR-07, R2-1 to R2-3
     -
     - 0.3

The twelve runs take about 8 s together, after a build of four to five
minutes on a loaded machine. ``+seed=N`` reseeds the bench's
random numbers, ``+io_weight=N`` sets the .io weight of every port,
``+window=N`` changes the workload's window, ``+case=NAME`` runs one directed
case, ``+trace_port=P`` prints every message sent to port P and
``+ready_gap=N`` slows every port as the macro model describes.

The directed cases are listed by name in ``case_names`` in the top, because
the bench cannot list a folder. A new case needs its name there as well as
its ``.case``, ``.flits`` and ``.la2.flits`` files.

The idle and busy latencies are counted from the edge two after the
acceptance of the message's last beat to the edge at which the macro
captures the beat that holds its header. The receive-credit bounds are 16
edges after the credit for a single class at an idle port (a return that is
due starts a flit at once, and beat 7 reaches the macro 13 edges later), and
``cfg_crd_timeout + 85`` edges for nine classes, as the specification states.
A credit of a class alone, sampled at edge ``s`` at an idle port with a
timeout ``T``, must come back exactly at edge ``s + T + 14``. It adds at
``s + 1``, the decision at ``s + T + 2`` starts the flit, and beat 7 reaches
the macro 12 edges after that.

The registers run finds the expected STALL count from the macro's captures
with the rule of the interface specification, section Pipeline timing. A
decision edge lies 5 edges before the capture of its beat. An edge counts
when no flit has a decision there, and some message is held, from two edges
after its last beat to the decision of its last image. The counters are
cleared and read while the port is quiet, so the exact edge of an access
through the bridge does not matter. Where a clear meets an increment, the
bounds are 24 and 3 ``fab_clk`` cycles of the accesses, taken in core cycles
at the run's ratio: 64 and 8 at 0.941176 ns, 68 and 9 at 0.888889 ns.

Throttle bar
------------

The macro drains one 256-bit lane word per ``lane_clk`` cycle, so a port
that the link paces carries ``32,000 x T_core / T_lane`` bytes per 1,000
core cycles, where ``T_core`` is ``+period_ns`` and ``T_lane`` the bench's
1.0 ns. The throttle bar is that rate less 318. The margin is absolute,
because what it covers is counted in whole flits of a window of fixed length
(the macro's buffer level at either end of the window and the flit cut at
each end, about five flits in 4,000 cycles). The run prints the bar before
the traffic starts::

    bench: throttle bar 28126 bytes per kcycle, the link's 28444 at core_clk 0.888889 ns and lane_clk 1.000000 ns less 318

The bar is judged before the underrun, because a port below the bar leaves
the link idle as well. The figures that the requirements give in cycles stay
in cycles at every period: 32,000 bytes per 1,000 cycles in the workload and
weights runs, and at most 8 cycles of idle latency.

=========================== ========== ======= ===================
run                         link rate  bar     least port
=========================== ========== ======= ===================
throttle at 0.941176 ns     30,118     29,800  30,080
throttle at 0.888889 ns     28,444     28,126  28,416
``+ready_gap=8``, 0.888889  28,444     28,126  28,032, fails
=========================== ========== ======= ===================

The least ports are those of the bench built by hand (below). Sign-off's
bench checks, which start from other random values, gave 30,080 for
arb_port and arb_tile and 28,480 for arb_port_fast and arb_tile_fast.

With ``+ready_gap=8`` a port carries at most 7 flits in 64 cycles, 28,000
bytes per 1,000 cycles, below the bar at both periods. ``make
throttle-fails`` builds the trunk's bench at -O0 in build/throttle
(``THROTTLE_BUILD`` moves it), runs the slowed throttle run at 0.888889 ns,
and passes only when the bench fails on the bar::

    BENCH FAIL throttled port carries 28032 bytes per kcycle, below the bar of 28126 (the link's 28444 less 318)

``make throttle-runs`` runs the throttle run unslowed on the same build at
both periods, and passes only when both end with ``BENCH PASS``.

Directed cases
--------------

Every case starts from a core reset, with the credits of its ``credits``
lines granted at link-up, and uses the case format and the two procedures of
the reference model (model/README.rst). A case without ``timed`` follows the
directed procedure: the ports are disabled, every message is sent, and the
ports are enabled through CTRL. Its flits do not depend on the exact edges,
which a register write through the bridge cannot give.

A timed case fixes the edge of every beat, grant and link-down, which a
rotation at ``LOOKAHEAD`` 2 needs. CTRL is written before the case starts,
and case edge 0 lies 8 edges after a quiet, enabled port. The bench then
keeps to these edges:

- The crossbar driver accepts the first beat of each message at its case
  edge, and the run fails when a message starts at another edge.
- A grant goes to the macro model as a timed grant 2 edges before the
  partition samples it, because the station registers ``lpp_crd_*`` once.
- For a link-down at case edge ``L`` the bench asserts ``lane_rst_n`` 0.45 of
  a cycle after edge ``L-4``. The macro model sees the link fall at ``L-3``,
  which the run checks, and the partition 3 edges later, after the
  synchronizer and the station.
- After a link-up the case edges count from the edge at which the partition
  samples ``lp_link_up`` high, 3 edges after the macro model sees the link
  rise. It comes some 85 edges after the link-down.

Besides the bytes of every flit, the run checks that the macro captures beat 0
of each flit exactly 5 edges after the ``start`` edge of the expected file. A
timed case may drop no flit. The model covers a link-down only when no flit is
in progress or on its way to the macro, and ``linkdown_removal`` keeps to
that, so its flits and edges are held to the model like the others. A
link-down that cuts a flit is checked by the scoreboard alone, in the resets
runs: every message is delivered exactly once and in class order, except
those placed in a flit that the macro drops.

The timed cases hit the following at ``LOOKAHEAD`` 2, shown by the model's
events in tests/test_model.py (``python3 model/cases.py --events 2 NAME``
prints them). Edges are case edges. At 5 the same cases make no rotation.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - case
     - scenario at ``LOOKAHEAD`` 2
   * - rotation_third_flows
     - Two blocked .mem classes with a third that flows. The first four
       messages of class 2 each replace a blocked entry, at edges 11, 15, 19
       and 27, and the class removed alternates (0, 1, 0, 1) as the read
       pointer moves. A credit to class 1 at 28, one edge after the fourth
       rotation removed it, has it read again at 30 and sent at 32, which
       shows the entry chosen.
   * - credit_to_removed
     - A credit returned to the class just removed. On .io the removal of
       class 0 and its grant both fall on edge 8, and on .mem the grant comes
       one edge after the removal at 126. Each removed message is read again
       and sent once, after the incoming class. On .cache the grant comes at
       66, one edge before the rotation would, so the entry is not blocked,
       no rotation takes place and the entry is sent at 67.
   * - removal_join
     - A removal at the edge where a message of the removed class joins an
       empty list: on .io both at edge 8. On .cache the message joins one
       edge after the removal at 66, behind the removed message, and on .mem
       two edges before the removal at 125, so the list is not empty. In
       each the removed message goes out first.
   * - removal_read_in_flight
     - The removed entry was read two edges before the removal and its
       record landed at the edge before, while the other entry's read,
       sampled at the edge before, is still in flight. Classes 0, 1 and 2
       are removed in turn, at 4 (reads at 2 and 3), 57 (55, 56) and 110
       (108, 109).
   * - linkdown_removal
     - Link-down while an entry is removed. On .io the link falls at the
       removal edge 8 and the rotation still takes place. On .cache it falls
       at 99, where the incoming class joins, and clears that class's
       counter, so no rotation follows at 100. On .mem it falls at 192, one
       edge after the removal, with the new read in flight. After the last
       link-up the grants make two more rotations (267 and 273), and every
       message goes out once, in class order.
   * - full_records_rotation
     - Rotations while every descriptor record of the channel is in use. 32
       .cache messages hold all the channel's header credits, and at 2 a
       record is freed only when its header is placed. The rotation at 32
       removes class 0 with 32 records in use, the one at 36 removes class 1,
       and both removed messages are read again (at 35 and 39) and sent once.
       .mem messages pass the ingress meanwhile, so that a record written in
       error would differ from the one it overwrites.

   * - rotation_port2
     - Rotations on port 2, where the tile's sign-off draws mutants of the
       window and the queue that the other cases, all on port 0, cannot
       reach. On .io the class coming in (1) comes first from the read
       pointer, ahead of the removed class 2, at edge 8. On .cache the
       removal of class 1 at 45 leaves its list empty with no message
       joining, so the removed entry becomes the tail. Both removed
       messages are read again and sent once.
   * - rotation_port3
     - Two rotations on port 3 that remove .io class 1, once from each
       place of the window: at edge 8 from the first place (classes 1 and 2
       read in that order, class 0 coming in), and at 121 from the second
       (class 2 with a credit reads first and leaves, class 0 without one
       takes its place, so the pointer stands at class 1, and class 2 comes
       in again). Written for a survivor of the tile's draw at 2, the
       removal of class 1 blind in one place of port 3's .io window.

``cell_refill`` is a timed case for both values. 32 .mem messages of 4
images fill every cell of both halves, the fifth is sent, and once its
credits are back a new message takes its two cells in each half in two
consecutive beats. The search for the second free cell then meets a half
whose only free cell lies in the third nibble of a block, and reading every
cell back shows a wrong offer.

A rotation at edge ``r`` cannot remove the entry read at ``r-1``. That read
moved the read pointer to the class after it, so the other entry's class
comes first, and a random test of the model over some 290 rotations finds
none. ``removal_read_in_flight`` is therefore the nearest case to a removal
of an entry whose read was sampled at the edge before that the rules allow.

Running the bench
-----------------

Build the bench once in Verilator and run it for each line of the table:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module arb_tile_tb \
       -f tb/bench.f -Mdir build/bench/obj -o tb -j 2
   build/bench/obj/tb +test=workload +period_ns=0.941176

For the derivative at 2 add ``-DARB_LOOKAHEAD=2`` to the build, as its design
file does, and use another ``-Mdir``. The RTL and the bench then both take 2.

The file list takes the clock-gate cell from the ASAP7 platform through
``$FLOW_HOME``. The team's four-state simulator takes the same file list,
and the notes in tools/ give its command line, with the option that starts
it from a random state. A run prints its progress as ``bench:`` lines, the
figures as ``FIGURE name value``, the coverage bins as ``COVERAGE`` lines and
a summary of each port. Verilator's own summary follows the last line of the
bench.

Figures
-------

================================ ===================== ============ ====== ======
figure                           run                   target       at 5   at 2
================================ ===================== ============ ====== ======
``port_bytes_per_kcycle``        workload              32,000       32,000 32,000
``slot_fill_pct``                workload              reported     72     70
``idle_latency_cycles``          idle_latency          at most 8    7      7
``busy_latency_cycles``          busy_latency          at most 15   14     14
throttled bytes per kcycle       throttle              29,800       30,080 30,080
================================ ===================== ============ ====== ======

The figures at 5 come from sign-off's bench check of signoff/arb_port.toml and
those at 2 from the same check of signoff/arb_port_la2.toml, both on the RTL
with the window rotation. The throttled figure is printed by the throttle run
of the bench built by hand, since sign-off reads no figure from it. The slot
fill is the workload run's (``+test=workload``) at both values. It drops by
only 2 points at 2, because the workload spreads its messages over all nine
classes and a lone class, which holds one entry at 2, is rare. The flit
chain of release 2.4 starts some flits before an entry has landed, with
empty first beats, so both figures are 3 points below release 2.3's 75 and
73. The bench built by hand in Verilator, without sign-off's random initial
values, was not run again for this release (release 2.3: 74 at 2 and 75 at
5).

One channel of short messages can take every landed entry of its channel in
the last beats of a flit, so the next boundary finds only entries in flight.
A chain of flits (the interface specification, section Pack rules, rule 2)
starts the next flit there all the same, so the port keeps one flit in 8
cycles at every ``LOOKAHEAD``. The workload run offers every channel and
does not show the case. The model test
``test_one_channel_of_small_messages_keeps_a_flit_in_8_edges`` in
tests/test_model.py runs one .io channel of 1- and 2-image messages of
random classes, and one class of 1-image messages, at 2 to 6 for some 3,000
cycles each, and requires no late start (release 2.3's rule had 133 and 9
late starts at 2 and 3 with random classes, and 301 at 2, 3 and 4 with one
class). The peak-rate bench below measures the rate at every value. The
weights test with ``+seed=23`` at 2, with port 0 at an .io weight of 0,
gives 32,000 on every port.

The idle latency is counted as the interface specification, section
Pipeline, defines it. The scoreboard takes, for each message, the edge at
which the crossbar driver wrote its last image (edge ``A``) and the edge at
which the macro's model captured the beat that holds its header, and the
latency is the second minus ``A + 2``, the edge that reads its descriptor.
The idle_latency run sends one message at a time to every port, on every
channel and class, with 1, 2 and 5 images and both header forms, with
``tx_ready`` high and every credit held, and waits 16 cycles between them.
It fails on any message above 8 edges. Every message took 7, which is the
figure that sign-off's bench check reads (``bench_idle_latency_cycles``) in
the whole runs of both levels.

Coverage
--------

Each run names the coverage bins it must reach and fails when one is left
empty. The bins count messages of every class, image count and header form,
flits of each kind, full and credit-only flits, each value of ``continued``,
short headers in slot 0, headers in slot 14 whose data continues, credit
fields of every class, credit returns on each lane and on both, dropped
flits, messages cut by a reset or a link-down, each reset and each cycle of
an access it cut, the ERROR kinds,
back-to-back transfers and each directed case. The reset and credit runs
also count timed releases of the core reset, core resets at each of the 12
offsets in a flit, discards on each channel with 1 to 4 images left and
with the next image in either half, full and refilled queues, messages with
idle cycles between them and the timeout return of every class. The cases run
also counts its timed link-downs (``case.link_down``).

Checked by failing on purpose
-----------------------------

Copies of the RTL with one fault each were run to see the checks fail. Each
run below ended with ``BENCH FAIL`` and the reason shown.

=============================================== ========= ==========================
fault                                           run       first failure
=============================================== ========= ==========================
one bit of the CRC polynomial inverted          workload  CRC mismatch
``continued`` field forced to 0                 workload  continued field
odd image count on a credit return lane         workload  credit return
the same on the return of a discarded message   resets    credit return
``xb_ready`` not forced low by the reset        resets    ready did not fall at once
link-partner credits not consumed               credits   credits exceeded
credit field one short of the accumulated count credits   part of the count returned
FLITS not cleared by a write                    registers read after clear
flits started while ``tx_ready`` is low         throttle  macro model's ready check
``cfg_enable`` ignored                          cases     flit too many
=============================================== ========= ==========================

The same was done at ``LOOKAHEAD`` 2 with copies of the RTL and of the
expected files, each run with the bench built at 2.

=============================================== ========= ==========================
fault                                           run       first failure
=============================================== ========= ==========================
the removed entry chosen round robin from the   cases     flit bytes of
class after the read pointer                              rotation_third_flows
a removed message not put back at the front of  cases,    class order broken, credit
its class list                                  credits,  return of the wrong
                                                resets    message
a ``start`` edge of an expected file one later  cases     flit reached the macro at
                                                          the wrong edge
a grant of credit_to_removed one edge earlier   cases     flit bytes
the link-down of linkdown_removal one edge      cases     flit reached the macro at
later                                                     the wrong edge
=============================================== ========= ==========================

The first fault passed every run until rotation_third_flows gave class 1 a
credit one edge after the fourth rotation, since the class that a rotation
removes shows in the flits only when that class is sent next.

Sign-off's mutants check draws its own faults. The table gives the ones that
the bench once missed, with a run that now catches each and its first
failure there. Both runs of the credit test and both of the reset test catch
the faults that one of them catches. The port-level faults are in every port,
the tile-level ones in the port named.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - fault
     - run
     - first failure
   * - cell 42 of the high .cache half lost
     - credits
     - an image overwritten in the full queue
   * - the .io discard frees the wrong cells when its next image is in the low half
     - resets, seed 5
     - no header image where one is due
   * - the free-cell search of the low .io half blind to cell 11
     - credits
     - an image overwritten when one pair of cells is free in a full queue
   * - the next half moved by idle beats
     - credits
     - two images from one half in a beat
   * - STALL blind to messages not yet read into the window
     - registers
     - STALL 63 against 71 stall edges
   * - STALL counting the edge at which a flit starts
     - registers
     - STALL 85 against 71 stall edges
   * - bit 6 of the .io non-posted age inverted
     - credits
     - returned after 86 edges, 214 expected
   * - the port enables 4 edges early
     - busy_latency
     - ``port_en`` high at edge 15
   * - the core reset released one edge early
     - busy_latency
     - ``xb_ready`` high at edge 3
   * - the .mem discard of port 0 frees a cell of the other half with one image left
     - resets, seed 5
     - class order broken
   * - the age of the port 0 .mem request class stuck below 3
     - credits
     - receive credit never returned

Three faults show at no port, and stay with sign-off's survivors.

- The descriptor SRAM of the .cache queue written at every edge. The extra
  writes go to the address of the next free record, which no read uses
  before the next real write fills it. That record is always free, because
  a queue never holds 32 records. A message leaves the SRAM when it is read
  into the window, and with 32 messages in a channel at least one of them
  is always in the window or being sent.
- The reset of ``beat_loaded`` in the flit datapath of port 3 lost. The
  fault only loads ``tx_data``, ``tx_sof`` and the CRC state once while
  ``tx_valid`` is held low by the reset, and the next flit starts the CRC
  again. The synchronizer keeps the partition in reset for two edges at
  least, so the register is clear again before the release. The 12 core
  resets in a flit do not show it.
- The first half of every beat of port 1 taken from the queue's next-half
  bit instead of the message's. The two agree on every beat after the first
  of a message, because beats of two messages never interleave and a beat
  that is not a message's last leaves the next-half bit at the message's
  first half.

With these tests sign-off's mutants check gives the following.

============ ============= ============= ================= ================
level        all, before   all, after    control, before   control, after
============ ============= ============= ================= ================
``arb_port`` 26 of 30      29 of 30      16 of 20          20 of 20
``arb_tile`` 27 of 30      30 of 30      17 of 20          18 of 20
============ ============= ============= ================= ================

Sign-off needs 26 of 30 and 14 of 20 caught.

The free-cell change of the message queue changed the partition's RTL, and
so the draw. Sign-off's mutants check on that RTL caught 28 of 30 and 20 of
20 at the partition, and 30 of 30 and 18 of 20 at the tile. Of the
partition's two survivors, one is the descriptor SRAM written at every edge,
as above (in the .cache queue again). The other holds ``cell_left`` of the
.io queue at 1 on a write, which brings back the free-cell fault. The
tile's draw does not take it.

That fault changes the queue only at an edge that writes the last free cell
of a half, and then offers cell 63, which is still in use, for one edge. The
bench does fill halves. The full-queue sequence that ends the credit and
reset runs writes the last free cell of every half 33 times. A write to the
same half at the next edge is beyond any crossbar that keeps the credit
rules, though. The 63 cells in use, the image just written and the next one
would be 65 images of one half, and the specification's section Crossbar
credits shows that the outstanding image credits hold a half to 64. A cell
freed at that edge does not count, because its message's credit comes back
no earlier than the edge that frees it. Without a write at the next edge
the search offers a free cell again, and the queue is as it would be
without the fault. So no bench run and no directed case can show it at the
ports, and only the unit test of the message queue, which drives the queue
directly, catches it::

  UNIT FAIL half 0 offers cell 63, which still holds image 63, for image 64

Sign-off's draw does not run that unit test. The following were run to see
this, each from copies under the build folder, in Verilator:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - copy and runs
     - result
   * - the RTL with ``cell_left`` held at 1 on every write of all twelve
       queues, the twelve runs of the table
     - ``BENCH PASS`` in every run, with no failed assertion in the queue
   * - the RTL with a monitor in every queue, the twelve runs
     - 792 writes of the last free cell of a half (33 in each of the 24
       halves) in each credit and reset run, none in the others, none of
       them at an edge that freed a cell of that half and none followed by a
       write to that half at the next edge
   * - the same monitor under a trial test of 16 rounds that fill the
       crossbar credits of a channel and then drain the ports at full rate
       while the crossbar refills, seeds 1 and 2
     - ``BENCH PASS``, 32 writes of the last free cell, none at an edge that
       freed a cell and none followed by a write at the next edge
   * - the unit test on the queue with ``cell_left`` held at 1 on a write
     - the failure above, and the queue's assertion that a write takes a
       free cell

The trial test is not one of the bench's runs. Sign-off allows twelve runs,
and the table of runs uses all of them.

Coverage and mutants at LOOKAHEAD 2
-----------------------------------

Sign-off's bench, coverage and mutants checks of signoff/arb_port_la2.toml
were run on the RTL with the window rotation and the bench built at 2. The
rotation changed the RTL, so the draw is not the one at 5. The first run had
the cases of the rotation but not full_records_rotation and cell_refill,
which were written for its survivors.

=================== ======= ======== ============= ===============
run                 lines   branches all           control
=================== ======= ======== ============= ===============
at 2, first         100%    99.6%    27 of 30      20 of 20
at 2, final         100%    99.6%    29 of 30      20 of 20
at 5, same bench    99.7%   99.2%    28 of 30      20 of 20
=================== ======= ======== ============= ===============

The last row is signoff/arb_port.toml on the same RTL and bench. Its two
survivors are the descriptor SRAM written at every edge and ``cell_left``
held at 1 on a write, both described above.

The tile's draw at 2 (signoff/arb_tile_la2.toml) differs from the
partition's, because it picks mutants in every copy. Its first whole run
left four of 20 control mutants: the two that survive at 5 as well (the
reset of ``beat_loaded`` and ``beat_sop`` stuck at 1 in ``ingress``), the
window's set of held classes with one bit inverted and the queue's tail
update on a removal with the class comparison inverted, both in
``u_port2``, where no case rotated. The case rotation_port2 was written for
the last two, and the next run of bench, coverage and mutants (on commit
8aa0457) caught the held-class mutant: 30 of 30 and 17 of 20. The tail
mutant survives, and no test can catch it. When a removed message's list is
empty and nothing joins it at that edge, the message was the last one
written to its class, so the tail already holds its index and the update
writes the value that is there. The inverted comparison also rewrites the
tails of the other empty lists, which no read uses before a write sets them
again. The sign-off's proof of this did not finish within its time, so the
mutant is counted as a survivor.

Release 2.0's RTL changes the draw. Its first whole run of the tile at 2
(the main build, commit a5d4c61) caught 29 of 30 and 17 of 20. Besides the
tail mutant and the reset of ``beat_loaded``, it left one new survivor:
bit 1 (class 1) of ``remove_pick & entry_is[j]`` stuck at 0 in the .io
window of ``u_port3``, so that a rotation that removes class 1 from one of
the two places finds no place to fill. No case rotated on port 3. The case
rotation_port3 removes class 1 from each place in turn. The fault was put
into a copy of the RTL by hand, once for each place, and the bench at 2 run
on the case with Verilator: it failed in both, on the window's own
assertion, and with the assertions taken out on the flits ("port 3 sent 4
of 5 flits" with the first place blind, "io.posted message 2 sent before
message 5" with the second). The unchanged RTL passes the case at 2 and at
5. Sign-off's bench and mutants checks on the tile at 2 with the case
(``--only lock,design,bench,mutants`` in the main build, commit 86322cc)
then caught 30 of 30 and 17 of 20. The three left are the tail mutant, the
reset of ``beat_loaded`` and ``beat_sop`` stuck at 1 in ``ingress``, all
described above.

The branch not reached is the case in which a decision of the open
message's kind continues it in neither slot (``slot_arbiter``, the update of
the open message's cells).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - survivor of the first run
     - what shows it now
   * - the record SRAM of the .cache queue written at every edge
     - full_records_rotation, in the cases run: "returns 4 image credits of
       cache.response, message 1 cost 2". At 2 a record is freed only when
       its header is placed, so a queue can hold 32 records, and a removed
       message's record is read again. An extra write then lands on a record
       in use. At 5 the fault stays hidden, for the reason given above.
   * - the search for the second free cell of the high .mem half blind to
       the third nibble of a block
     - cell_refill, in the cases run: "image 1 of message 31 is ..., expected
       ...". The fault offers the last cell of the block, which is in use,
       when the only free cell after the one offered lies in that nibble.
   * - ``cell_left`` of the .io queue held at 1 on a write
     - nothing at the ports. This is the survivor at 5 as well, and only the
       unit test of the message queue shows it, for the reason given above.

Credit-return rule
------------------

Pack rule 9 chooses the due classes first and the holding classes only while
none is due. The bench holds the design to both arms at both ``LOOKAHEAD``
values.

- The timed case ``due_class_first``, with expected flits at 5 and at 2:
  classes 0, 1, 2, 4, 5, 6, 8 and 9 hold one credit each, none due, with the
  pointer at class 0, and class 10 then reaches ``cfg_crd_threshold``. Class
  10 must come back in the first field. Release 1.1's rule returns class 0
  there, and class 10 in the ninth field, 64 edges later.
- In ``+test=credits``, the fields of every port with messages flowing are
  predicted exactly from the pointer, the threshold and the timeout (about
  42 fields a port). A class that alone is due must come back in the next
  field, ahead of the classes that only hold credits, and with none due each
  holding class must come back in its round-robin turn. The coverage bins
  ``credits.rule.due_first`` and ``credits.rule.turn`` must both be reached.

Each check is seen to fail on a patch in tests/. The target copies rtl/,
applies the patch, builds the trunk's bench on the copy and runs it, and it
passes only when the bench fails on the expected line. A patch that needs
fuzz or an offset is refused, because it no longer fits the trunk's RTL. CI
runs both targets.

- ``make rule-released-fails`` applies tests/crd_return_released.patch,
  which turns the rule back into release 1.1's. The cases run of
  ``due_class_first`` must fail::

      BENCH FAIL case due_class_first: port 0 flit 0 byte 240 is 10, expected 0a

- ``make rule-request-fails`` applies tests/crd_return_due_only.patch,
  whose request is the due classes alone. It returns nothing while none is
  due, so the credits run must fail the round-robin arm::

      BENCH FAIL threshold: port 0 field at edge 4244 is 000f, 0010 expected (pointer at io.posted, ...)

Release 1.2 made the same rule as an ECO at ``LOOKAHEAD`` 5, and release
2.0 brought it into the RTL at both values. ``make release-eq`` now proves
the trunk equal to release 2.4's RTL. It checks out commit b3e5621,
synthesizes the partition at 5 and at 2 with that commit's own script and
settings, does the same with the trunk's RTL, and the equivalence checker
proves each pair of netlists equal register by register. Both values are
proved, because the window's count, pointer and read pick are shared between
the plain window at 5 and the rotation at 2, so a change that is exact at 5
alone could still alter the derivative. ``make release-eq-fails`` runs the
same two proofs on that RTL with tests/crd_return_released.patch, release
1.1's rule, which must be found not equivalent at each value. Both run in
``make signoff``. Until release 2.1 the proof was against release 1.2's
patched RTL, at 5 alone, and until release 2.3 against release 2.0's RTL,
with release 1.1's RTL refused.

The trunk's bench, built by hand in Verilator at 5 and at 2, passes the case
and the credits run at both values, and both failing targets fail as they
must. Release 1.2's configuration, run whole on commit 5be9e0b with the same
RTL and bench at 5, gave 99.7% of lines, 99.2% of branches and 28 of 30 and
20 of 20 mutants caught. Its two survivors are those of release 1.1 at 5,
both described above. Sign-off's coverage and mutants checks have not yet
been run on the trunk.

Spare cells and scan checks
---------------------------

Both floorplan checks have a spare part (scripts/check_spares.py), which
holds every unused spare on the placed or routed DEF:

- each function of every group present, placed and of its own cell, and
  the spare flops counted on each clock
- every input on a tie cell, and no output with a load
- no spare flop on a chain, so its scan input and enable stay tied
- the farthest distance from a standard cell to the nearest spare of each
  function within the level's bound

The partition's check takes its counts and bound from the flow's settings.
The tile's takes them as make options: 8 groups, 6 flops on ``core_clk``
and 2 on ``fab_clk``, and the bound of the tile's flow.

=============================== ============================== ==============
target                          DEF                            run in
=============================== ============================== ==============
``port-check-floorplan``        placed partition, whole check  CI
``port-check-spares-fails``     placed partition, two faults   CI
``own-port-spares``             routed partition, spares and   ``make
                                chains                         signoff``
``own-tile-floorplan``          routed tile, whole check       ``make
                                                               signoff``
``tile-check-spares-fails``     routed tile, two faults        ``make
                                                               signoff``
=============================== ============================== ==============

``make signoff-la2`` runs the last three on the derivative at 2. Each
failing input edits the level's DEF twice, once removing
``spare_03_xor2`` and once taking pin B2 of ``spare_05_aoi22`` off its tie
net, and the spare part must fail on the fault that it names.

The project's scan checks, the chains part of the partition's floorplan
check and the scan shift simulation, leave out the flops named ``spare_*``
and nothing else. Every other scan flop must still be on a chain.

Unit test of the message queue
------------------------------

The crossbar credits never let the bench write a half at the edge after it
became full, so the free lists have a unit test of their own, ``make unit-test``
(tests/unit/msg_queue_tb.sv). It drives one ``msg_queue`` with the
register-file models and checks every offered cell and record against the
entries that it knows to be in use:

- the low half filled, a cell freed at the edge of the last write, and a
  write at the next edge
- the high half filled, a cell freed with no write at that edge, and a write
  at the next edge
- the 32 records filled, the oldest read at the edge of the last write, a
  further record written, and all of them read back in order

Each cell is read back and compared at the end. The test ends with
``UNIT PASS``. ``make unit-test-fails`` runs it on the queue before the
free-cell change (tests/cases/msg_queue_offer_fault.sv), which offers a
cell in use and must fail.

Read-only write ECO (release 2.2)
---------------------------------

Release 2.2 refuses a write to ID or STATUS on the routed tile. Its bench is
the testbench with eco/ro_write/tb.patch, built on the patched copy of the
sources that ``make eco-ro-write-src`` writes to build/ro_write/src. The copy
holds every design description of the project, each pointing at the copy's
RTL, bench and cases, so that the ECO's sign-off of each configuration runs
the whole bench on it. Only the register test changes. It keeps all its
checks, and the writes to ID and STATUS that it expected to end with OKAY
must now end with ERROR. It adds the following:

- A write to ID and a write to STATUS must each end with ERROR after
  exactly as many wait states as a write to the unlisted address 0x00C made
  just before it, and ID and STATUS must then read their values. A write
  that reached the register bridge would take more, even if the bridge
  answered it with ERROR.
- IDLE and BUSY writes to ID, STATUS and SCRATCH, and NONSEQ writes to them
  while another slave's wait state holds ``ahb_hready`` low. The bench takes
  ``ahb_hready`` from the slave's ``ahb_hreadyout``, and the master can hold
  it low for one cycle, as another slave would, and withdraws its NONSEQ
  after that cycle. At both edges after each of these cycles the master
  requires ``ahb_hreadyout`` high and ``ahb_hresp`` low. The three registers
  must then read as before.
- Transfers in the second cycle of the ERROR response to a write at 0x00C.
  A write to ID there must end with ERROR after the wait states of that
  refused write, a write to SCRATCH must end with OKAY and read back, and a
  read of ID must end with OKAY and its value.
- A write to ID while the core is in reset must end with ERROR after the
  wait states of an unlisted write at the same time, as in release 2.1.

The new coverage bins are ``ahb.error.read_only``,
``ahb.error.read_only_core_reset``, ``ahb.not_taken.idle``,
``ahb.not_taken.busy``, ``ahb.not_taken.hready_low`` and
``ahb.after_error.read_only``, ``.write`` and ``.read``, and the register
test must reach each of them. The plusarg ``+status_first`` checks the write
to STATUS before the one to ID. The failing input below uses it, and no
run of the table does.

``make eco-ro-write-bench`` makes the copy again, builds the ECO's bench in
Verilator and runs the register test at 0.941176 ns and at 0.888889 ns. A
run passes only when its last bench line is ``BENCH PASS`` and it printed no
failure.

``make eco-ro-write-released-fails`` builds the same bench on release 2.1's
``ahb_slave``, with every patch of the ECO but the RTL's, and runs the
register test twice, the second time with ``+status_first``. The first
``BENCH FAIL`` line of each run must equal its line in
eco/ro_write/released_fails.txt::

    BENCH FAIL write to ID ended with OKAY, expected the ERROR of a refused access
    BENCH FAIL write to STATUS ended with OKAY, expected the ERROR of a refused access

``make eco-ro-write-src-fails`` damages a context line of the RTL patch, and
the copy must refuse it. CI runs the three targets, which took 1 s, 43 s and
41 s on an idle machine.

Copies of the ECO's RTL with one fault each in ``ahb_slave`` were run in the
ECO's register test at 0.941176 ns, in Verilator. Each run ended with the
failure shown.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - fault
     - first failure
   * - the new term also acts outside a transfer, with ``ahb_hsel`` and
       ``ahb_hready`` high
     - ``AHB IDLE write at 000 answered with hreadyout 0 and hresp 1 at edge
       1 after it``
   * - the new term acts with ``ahb_hready`` low
     - ``AHB NONSEQ write with hready low at 000 answered with hreadyout 0 and
       hresp 1 at edge 1 after it``
   * - BUSY taken as a transfer
     - ``AHB BUSY write at 000 answered with hreadyout 0 and hresp 1 at edge 1
       after it``
   * - a write to ID in the second cycle of an ERROR sent to the bridge
     - ``write to ID behind an ERROR ended with OKAY, expected the ERROR of a
       refused access``
   * - every write in the second cycle of an ERROR refused
     - ``write to SCRATCH behind an ERROR ended with ERROR``
   * - a read of ID in the second cycle of an ERROR refused
     - ``read of ID behind an ERROR ended with ERROR and ...``
   * - the write sent to the bridge and answered there with ERROR
     - ``write to ID ended with ERROR after 6 wait states, a refused access
       takes 1``
   * - the new term and the core reset joined by an exclusive OR
     - ``write to ID during core reset ended with ERROR after 2 wait states, a
       refused access takes 1``

The last fault was first run against a check of the ERROR alone, which it
passed, because the bridge answers with ERROR while the core is in reset.
The wait states were added to that check for it.

Sign-off's lock, design, bench, coverage and mutants checks of
signoff/arb_tile_ro_write.toml were run on the patched copy. Every run of
the table passed, and the figures were these.

=================== ======= ======== ============= ===============
run                 lines   branches all           control
=================== ======= ======== ============= ===============
ECO, tile at 5      99.8%   99.4%    30 of 30      18 of 20
ECO, tile at 2      100%    99.7%    30 of 30      17 of 20
ECO, grade          99.8%   99.4%    30 of 30      18 of 20
=================== ======= ======== ============= ===============

The two survivors are the reset of ``beat_loaded`` in port 3 and
``beat_sop`` stuck at 1 in the ingress of port 1, both described above.
The rows at 2 and of the grade come from the whole sign-off runs of
signoff/arb_tile_la2_ro_write.toml and signoff/arb_tile_fast_ro_write.toml
with ``--record`` (commit cada1b5), whose bench passed every run on the same
copy. At 2 the third survivor is the queue's tail update on a removal, the
trunk's own survivor at 2 (section Coverage and mutants at LOOKAHEAD 2).
The draw took no mutant in the new term, so the faults of the table stand
in for it. Four more faults that each change one part of the term
(``ahb_hwrite`` stuck at 1, the word address compared with 1, bits 11:4
compared instead of 11:3, and the AND made an OR) failed at once, on a read
of ID or a write to SCRATCH that ended with ERROR.

Peak rate with one channel
--------------------------

tests/rate/port_rate_tb.sv drives one ``arb_port`` without the tile, to
measure the rate that the workload run cannot show. The link is up,
``tx_ready`` high and CTRL at its reset values throughout. The crossbar sends
messages of one channel (``+chan``, else the seed modulo 3) at every edge
that its credits allow, with one of two traffics:

- mixed: each message of one or two images in one beat, of a random class
  among those that the reserve rule allows, with a short header on half of
  them, and the link partner grants 1 to 15 credits of a random class of
  the channel at 90% of edges;
- one class (``+one_class``): each message of class 2 of the channel with one
  image and a short header on about half, and the link partner grants 1 to
  15 credits of that class at 90% of edges.

The link partner grants nothing until 28 messages are held, and never more
than 255 outstanding. The bench's crossbar spends a credit return at the
edge after the one that registers it, one edge sooner than the tile bench's
crossbar driver, which keeps the queue as full as the credits allow.

The window is the 10,000 edges from the first flit. The rate is 32 bytes for
each beat on ``tx_data`` in the window, per 1,000 edges. For each edge
without a beat, the bench looks at the state after the edge before that
beat's decision, and counts a missed boundary when it finds an open message
or a waiting header of a class that holds a credit. The run is valid only
when at least 24 messages are held at every edge of the window. The least
seen is 25, at 6 with the mixed traffic, because the crossbar sends one
message a cycle and a beat can place two. Every flit is decoded, and each
message must come out once, in order within its class, with its images, and
with the CRC, the credit field, the crossbar returns and ``sts_stall`` as the
interface specification gives them. A run ends with ``RATE PASS`` at 32,000,
``RATE MISS`` below it, or ``RATE ERROR`` with the reason.

``make rate-runs`` builds the bench at 2 to 6 and runs ``RATE_SEEDS`` (1 to
100 by default) of each traffic at each value, four at a time. ``make
rate-check``, in CI, runs seeds 1 to 6 of both traffics at every value and
passes only when every run carries 32,000. ``make rate-landed-fails``, in CI,
builds the bench on a copy of rtl/ patched with tests/kind_landed_only.patch,
release 2.3's flit start, and passes only when every run misses: seeds 1 and
2 of the mixed traffic at 2 and 3 and of one class at 2, 3 and 4 (31,251 to
31,942 and 28,445 bytes per kcycle). ``make rate-input-fails`` grants from
the first edge, and the run must fail the input condition. The figures of
seeds 1 to 1,000 of each traffic, from commit 78f1a5e, are in the run record
Peak rate with one channel of small messages:

=========== =========== ================== ============================ ===========
traffic     LOOKAHEAD   bytes per kcycle   runs below 32,000 of 1,000   least held
=========== =========== ================== ============================ ===========
mixed       2           32,000             0                            29
mixed       3           32,000             0                            28
mixed       4           32,000             0                            27
mixed       5           32,000             0                            26
mixed       6           32,000             0                            25
one class   2           32,000             0                            29
one class   3           32,000             0                            29
one class   4           32,000             0                            28
one class   5           32,000             0                            27
one class   6           32,000             0                            26
=========== =========== ================== ============================ ===========

No run had a late start. The bench runs in Verilator, which has no unknown
values, so the runs start from random values for each seed instead. The 255
limit is kept against headers decoded from ``tx_data``, which lag the
decision by three edges, so the partner grants a little less than it could
near the limit.

Not tested
----------

- Scan: ``scan_en`` is held at 0 and ``scan_in`` at 0. The scan shift
  simulation is a script of its own.
- Rule 6 is checked in every run for the beats that the port makes, with the
  halves that the driver follows. That a candidate passed over by rule 6
  was the right one is held to the model only in the directed cases.
- The round-robin and oldest-first choices of rules 2 and 5 are held to the
  model only in the directed cases. Random runs check order within a class,
  not the choice between classes.
- At ``LOOKAHEAD`` 2 the rotation (which entry goes, which class comes in, and
  at which edge) is held to the model only in the directed cases, since the
  ports do not show a removal until the removed class is sent. Random runs at
  2 check that every message is delivered once, in order within its class,
  which a lost or misplaced removed message breaks.
- The model covers a link-down only with no flit in progress or on its way to
  the macro. A link-down that cuts a flit, at 2 as at 5, is checked by the
  scoreboard alone.
- The exact edge of a counter clear against an increment does not show at
  the ports, so the registers run checks the values within the few cycles
  of an access through the bridge.
- Link-partner counters near 255 and receive accumulators near 4095 are not
  reached.
- The reserved bits of CTRL are not checked, because the interface
  specification gives no value for them.
- The ECO's bench presents no SEQ transfer and no BUSY cycle inside a burst.
  The slave reads only bit 1 of ``ahb_htrans``, so a SEQ write to ID should
  be refused as a NONSEQ one is, but no run shows it. A NONSEQ held by
  ``ahb_hready`` low is withdrawn after one cycle, and none is held longer.
