Protocol models
===============

Two Murphi models check the credit and packing protocol of ``arb_port``
before its arbiter RTL is trusted. The message model follows whole messages
from the crossbar through one queue to the link partner, and their credits
back. The pipeline model follows the look-ahead window and the slot arbiter
of one channel edge by edge. Both are cut to the smallest size at which
requests collide, and both pass every check.

Running the models
------------------

You run both models with ``make model`` (the rules are in
``formal/model.mk``). The target installs the ``rumur`` package if it is
missing, which needs root. For each model it generates a checker with two
threads and stuttering deadlock detection, compiles it with
``cc -O2 -mcx16`` and runs it with a limit of 300 s. Everything is written
to ``build/model/``, and the checker output of a model is in
``build/model/messages.log`` or ``build/model/pipeline.log``. The target
fails when a checker reports an error, when a cover is never hit, and when a
run times out. You can run one model alone with ``make model-messages`` or
``make model-pipeline``.

These are the figures of the passing runs, with two threads. The drain
check runs after the search and takes the rest of the time.

============ =========== =========== ========== ============= ==========
model        states      rules fired state size search        total
============ =========== =========== ========== ============= ==========
messages     399,492     1,495,826   207 bits   22 s          33 s
pipeline     1,358,967   6,420,639   195 bits   25 s          61 s
============ =========== =========== ========== ============= ==========

Other sizes were run by hand and are not part of ``make model``.

======================================== =========== ======= ==========
run                                      states      time    result
======================================== =========== ======= ==========
pipeline, ``LOOKAHEAD`` 5                4,515,151   235 s   pass
pipeline, flits of three beats           1,847,887   81 s    pass
pipeline, ``LOOKAHEAD`` 3                290,508     5 s     pass, one
                                                             cover not
                                                             reachable
======================================== =========== ======= ==========

The design's ``LOOKAHEAD`` of 5 passes but takes four minutes, so
``make model`` runs 4, the smallest value at which two classes can fill the
window between them. At ``LOOKAHEAD`` 3 a class holds one entry, so two
headers of one class can never meet in a beat and that cover is missed, as
expected.

Message model
-------------

The model holds the crossbar, one queue, the port's link-partner counters,
the link and the link partner. The crossbar sends a message of any class and
size whenever its header and image credits and the class reserve allow it
(Interface, section Crossbar credits). The message takes a descriptor and
one cell per image, its images go to alternate halves, and it joins the
list of its class. The port sends the oldest message of any class that holds
a link-partner credit, one image at a time, so that a message can be cut in
half by a link-down. The message's cells and descriptor are freed after its
last image, and its credits go back to the crossbar in the same step.

The partner grants a response credit whenever it holds fewer than two
outstanding. It grants a request credit only after it has received a
response since its last request grant, as a snoop waits for our GO (the
design review, DR-06). The link state is split into the macro's state and
the port's synchronized view, so that grants can arrive before the port sees
link-up (DR-07) and images can reach a macro that is already down. A core
reset clears the queue and the crossbar's credits and takes the link down
(DR-05).

Every receiver treats a message that its state does not expect as an error.
The crossbar rejects a credit return that it does not hold, the queue
rejects a message with no free descriptor or no free cell in its half, the
port rejects a grant that overflows its counter, and the partner rejects a
header without a credit, a header inside an open message, and a data image
without its header or of another message.

================================ =================== ===================
quantity                         design              model
================================ =================== ===================
classes of the channel           3                   2 (request,
                                                     response)
descriptors, header credits      32                  3
cells per half                   64                  4
image credits                    128                 8
images per message               1 to 5              1 to 3
class reserve                    1 header, 6 images  1 header, 4 images
link-partner credits per class   up to 255           up to 2
link-downs and core resets       any number          one of each
================================ =================== ===================

The model checks the following:

- ownership, every cell and every descriptor is free or owned by exactly
  one message, and every class list reaches its tail
- data, every stored image belongs to its message, and the partner sees
  each message's own images in order
- order, the queue sends the oldest message of each class first
- credits, the crossbar's outstanding credits always equal what the queue
  holds, and while the link is up the port's counters equal what the
  partner has granted and not yet received
- deadlock, with Murphi's stuttering deadlock detection
- drain, a liveness property that from every state the queue can empty

The resets are budgets because a free link-down or core reset would rescue
every stuck state. A core reset brings back the start state, so every queue
state is also reached with both budgets spent, and the deadlock and drain
checks see it there. Descriptors and cells are scalarsets, and symmetry
reduction merges states that differ only in which free one was taken.

The model leaves out beats (a message arrives whole), the two return lanes
and any delay of a credit return, flit and slot placement (the pipeline
model has them), the second channel of a cache/mem flit, receive credits
(pack rule 9), fabric reset, ``cfg_enable`` and the width of the counters.
It has two classes, the fewest at which one class can lock out another.

Pipeline model
--------------

The model holds one channel: the class lists, the window with its read in
flight, the link-partner counters, the slot arbiter and a receiver. One rule
is the clock edge. It computes every register from the state before the
edge, in this order: the descriptor read (Interface, section Pipeline
timing, rule 2), the decision of one beat against the window and the
credits before the edge (rule 4), the landing of the read of the last edge
(rule 3), and the sampling of the new read. Between edges the environment
adds messages to the class lists, which the read of the next edge sees, as
at edge ``A+1``, and grants credits. ``tx_ready`` is chosen at every edge
and sampled only for beat 0. The model has no other stall and no bypass. A
message that arrives is read no earlier than the next edge, and an entry
is first used two edges after its read.

Each start state either gives credits to every class or withholds them for
ever from all classes but one. The first is enough for the safety checks,
and the second is where a class must drain on its own. Each class sends one
kind of message to keep the states down: class 0 a long header with one
data image, class 1 a short header alone, and class 2 a short header with
one data image. Only class 1 can start two messages in a beat, so only it
gets a second credit.

================================ ===================== =================
quantity                         design                model
================================ ===================== =================
classes                          3 per channel         3
``LOOKAHEAD``                    5 (3 to 6)            4
queued and not yet read          up to 32              1 per class
images per message               1 to 5                1 or 2
flit                             8 beats, 16 slots     2 beats, 4 slots
link-partner credits             up to 255             2 (class 1), 1
================================ ===================== =================

The model checks the following:

- credits, no beat places more new messages of a class than the credits
  held at the start of its cycle
- half rule, no beat reads two images from one half of the queue
- slot rules, slot 0 carries only a short header or nothing, the last slot
  stays empty, and data images follow their header with no other message
  between and no empty slot except at the flit boundary
- order, every header leaves as the oldest message of its class, and the
  entries of a class in the window are its oldest messages, in order
- window, the entries and the read in flight never exceed ``LOOKAHEAD``
- starvation, Murphi's stuttering deadlock detection, and a liveness
  property that from every state every class that gets credits can drain

Covers confirm that the model reaches a full window, a candidate passed
over for the half rule, two headers of one class in a beat, a long header
placed in slot 1, and a flit that starts with an open message.

The model leaves out link-down and resets (the message model has them), the
second channel of a cache/mem flit and its own half rule, the choice of the
flit kind and ``cfg_io_weight``, credit-return flits, the datapath stages
after the decision (rule 5), and messages of more than two images. Arrivals
and grants are not limited to one a cycle, which only adds behaviour.

Decisions
---------

The models had to fix the points below, and each one is a rule for the
specification. The Interface page states the first eight. The last three
are not yet in it.

1. A further entry of a class that already has one may be read only if,
   after the read, the sum over the classes of the channel of ``max(n, 1)``
   is at most ``LOOKAHEAD``, where ``n`` counts a class's entries and its
   read in flight. A class alone then holds ``LOOKAHEAD-2`` entries, and a
   class that holds none always finds a place. A flat limit of
   ``LOOKAHEAD-2`` entries per class is not enough at ``LOOKAHEAD`` 4 and
   above, because two classes can fill the window between them (case P1).
2. A read in flight holds its place from the edge at which it is sampled,
   and counts as an entry of its class in both kinds of read (case P3).
3. The slot search for each slot starts at the class after the last class
   that started a message. The second slot of a beat continues from the
   first, and a class that is passed over does not move the pointer.
4. The only candidate of a class is its oldest entry. A class that is passed
   over offers no younger entry in that slot.
5. Consecutive images of a queue alternate halves across messages and
   classes, and the half pointer is in the low half after reset.
6. A message's cells and descriptor are freed after its last image, and its
   credit return is driven no earlier than that.
7. On the port's link-down edge the open message's storage is freed and one
   credit return is driven for it, with one header credit and its even
   image count. Images that reach the macro after its link is down and
   before the port sees the edge are lost, and their message counts as
   sent.
8. The link-partner counters clear only on the port's link-down edge, and
   they count every grant, including one that arrives before the port sees
   link-up (case M4).
9. The half pointer keeps its value over a link-down.
10. Every grant of the old link reaches the counters before the port sees
    link-down. This holds because the grant path is one station and the
    link-state path a synchronizer and a station.
11. ``link_up`` must stay high long enough for the port to see it. A shorter
    pulse never clears the counters, so grants of the old link count on the
    new one (case M5). The macro data sheet gives a minimum down time but no
    minimum up time, so either ``lphy_if`` must stretch a short pulse or the
    data sheet must add the figure.

Counterexamples
---------------

Every counterexample below is a directed test case at full size. Case M5
came from the rules as the Interface page states them, because it gives no
minimum link-up time. The others come from a rule broken on purpose, to
show that the check sees it. The
constant ``FAULT`` in each model selects the broken rule, and
``make model`` leaves it at 0. To replay a case, you copy the model with
the constant set and point the target at the copy::

    mkdir -p build/model/fault
    sed 's/^  FAULT: 0;/  FAULT: 2;/' formal/pipeline.m > build/model/fault/pipeline.m
    make model-pipeline MODEL_SOURCE=build/model/fault

The trace is then in ``build/model/pipeline.log``. With two threads the
trace found can differ from run to run, but it ends in the same check.

.. list-table::
   :header-rows: 1
   :widths: 8 20 36 36

   * - case
     - found by
     - stimulus
     - expected outcome
   * - M1
     - messages, ``FAULT`` 1 (no class reserve), deadlock
     - Bring the link up. The partner model grants .cache response credits
       and no request credit until it has received a response. The crossbar
       model sends 5-image .cache requests for as long as the reserve rule
       lets it, then one .cache response.
     - The requests take at most 116 image credits. The response is
       accepted, leaves past the requests, and the partner then grants
       request credits. Every request is delivered once and in order.
   * - M2
     - messages, ``FAULT`` 2 (odd image counts charged unrounded), queue
       half out of cells
     - Withhold .cache request credits and grant response credits. After
       reset, send 19 pairs of one 5-image request and one 1-image
       response, so that each request starts in the low half and every
       response leaves.
     - The crossbar model charges 6 image credits a request and refuses
       the 20th. The low half then holds 57 cells, every beat is accepted,
       and the requests are delivered intact once request credits come.
       Charged 5, the 22nd pair would need 66 cells of 64.
   * - M3
     - messages, ``FAULT`` 3 (half-sent message kept over link-down),
       data image without its header
     - Place a 5-image .cache header in slot 13 of a cache/mem flit so that
       its data continue in the next one. Assert ``lane_rst_n`` before that
       flit starts, then bring the link up again with fresh credits.
     - The first cache/mem flit of the new link has ``continued`` 0 and no
       image of the cut message. Its credits (one header, six images) come
       back once, and the next message starts with its header.
   * - M4
     - messages, ``FAULT`` 4 (counters cleared at link-up), credit
       mismatch
     - The macro model grants .cache response credits in the first cycle
       after its ``link_up`` rises, before ``lp_link_up`` rises at the
       port. A response is queued.
     - The grant is counted and the response is sent on the new link.
   * - M5
     - messages with the link allowed to drop before the port sees it up,
       credit mismatch
     - The macro model raises ``link_up`` for two ``lane_clk`` cycles and
       grants four .cache response credits inside them, holds it low for 64
       cycles, then raises it and grants one credit.
     - The port holds exactly one response credit on the new link. The
       specification must first add the rule of decision 11.
   * - P1
     - pipeline, ``FAULT`` 1 (no class limit) and ``FAULT`` 2 (flat limit
       of ``LOOKAHEAD-2``), deadlock
     - With ``LOOKAHEAD`` 4, withhold the credits of .mem classes 0 and 1
       and queue two messages in each. Then queue a .mem class 2 message
       whose class holds a credit.
     - At most three entries of classes 0 and 1 are read. The class 2
       message is read into the free place and sent within the idle
       latency bound.
   * - P3
     - pipeline, ``FAULT`` 3 (read in flight left out of the count),
       window overflow
     - Withhold every credit of one channel and queue two messages in each
       of its classes, one a cycle, so that reads follow back to back. Then
       grant every class credits.
     - Every message is delivered exactly once, in class order.
   * - P4
     - pipeline, ``FAULT`` 4 (second slot checked against the cycle-start
       credits alone), credit overdrawn
     - Grant one .cache response credit and queue two 1-image short
       responses, which lie in different halves.
     - One response is placed in the first flit and the other waits for
       the next credit. The partner model never sees a header without a
       credit.
   * - P5
     - pipeline, ``FAULT`` 5 (half rule dropped), two images from one half
     - After reset, grant .cache request and response credits and hold
       ``tx_ready`` low. Queue a 2-image request with a long header, then a
       1-image response with a short header, so that both headers lie in
       the low half. Raise ``tx_ready`` once both are in the window.
     - The short header goes in slot 0 and slot 1 stays empty. The long
       header goes in slot 2 and its data in slot 3.
