Protocol models
===============

Three Murphi models check the credit and packing protocol of ``arb_port``
before its arbiter RTL is trusted. The message model follows whole messages
from the crossbar through one queue to the link partner, and their credits
back. The pipeline model follows the look-ahead window and the slot arbiter
of one channel edge by edge. The rotation model follows the window of one
channel at ``LOOKAHEAD`` 2, with its rotation, together with the class lists
and the descriptor free list of the queue, edge by edge. All three are cut to
the smallest size at which requests collide, and all three pass every check.

Running the models
------------------

You run the three models with ``make model`` (the rules are in
``formal/model.mk``). The target installs the ``rumur`` package if it is
missing, which needs root. For each model it generates a checker with two
threads and stuttering deadlock detection, compiles it with
``cc -O2 -mcx16`` and runs it with a limit of 300 s. Everything is written
to ``build/model/``, and the checker output of a model is in
``build/model/messages.log``, ``build/model/pipeline.log`` or
``build/model/rotation.log``. The target fails when a checker reports an
error, when a cover is never hit, and when a run times out. You can run one
model alone with ``make model-messages``, ``make model-pipeline`` or
``make model-rotation``, and you can point ``MODEL_BUILD`` at another folder.

``make model-fails`` runs every variant that breaks a rule on purpose (see
Counterexamples below). Each variant passes only when its checker stops on the
error that the variant must cause, and the target fails when a variant finds
nothing, stops on another error or times out. The logs are in
``build/model/fails/``, one folder for each variant.

These are the figures of the passing runs, with two threads, from commit
b3e5621, which gave the pipeline model the flit chain. The drain check runs
after the search and takes the rest of the time.

============ =========== =========== ========== ============= ==========
model        states      rules fired state size search        total
============ =========== =========== ========== ============= ==========
messages     399,492     1,495,826   207 bits   21 s          31 s
pipeline     2,640,719   12,367,823  197 bits   47 s          114 s
rotation     29,470      174,733     130 bits   1 s           4 s
============ =========== =========== ========== ============= ==========

The whole of ``make model`` took about 3 minutes, and ``make model-fails``,
with its 20 variants, about 1 minute 10 seconds, most of it in compiling
the checkers. Release 2.3's pipeline model, without the chain, had
1,358,967 states.

Other sizes were run by hand and are not part of ``make model``. The
pipeline rows below are from release 2.3's model, without the chain, and
were not run again.

======================================== =========== ======= ==========
run                                      states      time    result
======================================== =========== ======= ==========
pipeline, ``LOOKAHEAD`` 5                4,515,151   235 s   pass
pipeline, flits of three beats           1,847,887   81 s    pass
pipeline, ``LOOKAHEAD`` 3                290,508     5 s     pass, one
                                                             cover not
                                                             reachable
rotation, 5 descriptor entries           65,779      15 s    pass
rotation, 6 descriptor entries           122,188     38 s    pass
rotation, counters up to 2               84,206      16 s    pass
rotation, two link-downs                 45,873      9 s     pass
rotation, 5 entries, counters 2, 2 downs 291,615     83 s    pass
======================================== =========== ======= ==========

The design's ``LOOKAHEAD`` of 5 passes but takes four minutes, so
``make model`` runs 4, the smallest value at which two classes can fill the
window between them. At ``LOOKAHEAD`` 3 a class holds one entry, so two
headers of one class can never meet in a beat and that cover is missed, as
expected. The rotation model reaches every case of its checks and covers with
4 descriptor entries, so ``make model`` runs that size.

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
and sampled only for beat 0. A flit starts on an open message, on a landed
entry whose class holds a credit, or, on a chain, on any class that holds a
credit and a message not yet placed (Interface, section Pack rules, rule 2).
The chain is set at the decision of the last beat and kept over an edge
without a start only while such a class is left. The model has no other
stall and no bypass. A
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

Rotation model
--------------

The model holds one channel at ``LOOKAHEAD`` 2: the class lists of the queue
with their fetch pointers, tails, next-record links and queued flags, the
descriptor free list, the two window places, the window's round-robin read
pointer and the link-partner counters. Each window place holds its class, the
descriptor index it was read from and whether its record has landed. One
rule is the clock edge. Its inputs are the class of a message written to its
list at that edge, if any, the entries that the slot decision takes, and a
link-down. It computes every register from the state after the previous
edge, as the RTL does, so a removal, a write and a read at one edge act on the
lists together (Interface, section Pipeline timing, rule 2). The names follow
``window`` and ``msg_queue``.

The read is a rotation read when both entries are blocked and the third class
has a queued message and a credit, and otherwise a read of the first kind
into the first free place, round robin from the pointer. The entry lands at
the next edge, and the decision can take it from the edge after. The
decision may take any landed entry whose class holds a credit, or none. It
charges one credit for the header and frees the entry's descriptor. The
model has no slots or flits, which the pipeline model checks, so its free
decision stands for every way in which flits, ``tx_ready`` and the slot rules
can delay a header. A message is written only when the crossbar's header
credits allow it, with the reserve of one header for every class (Interface,
section Crossbar credits). Grants arrive between edges, up to the counter's
limit, and a link-down at an edge clears the counters after the read and the
decision of that edge have used them. The model has no other stall and no
bypass.

Each start state withholds credits for ever from one set of classes, any set
but all three, so that the liveness check sees each class drain while the
others stay blocked. Each message carries, for the checks only, the number of
older messages of its class not yet placed.

================================ ===================== =================
quantity                         design                model
================================ ===================== =================
classes                          3 per channel         3
``LOOKAHEAD``                    2                     2
descriptors, header credits      32                    4
link-partner credits             up to 255             1 per class
link-downs                       any number            one
messages written per edge        1 per queue           1
================================ ===================== =================

The model checks the following:

- no message lost or duplicated, so that every message not yet placed is
  exactly once in the window or in its class list
- order, the entry of a class holds its oldest message, its list holds the
  others in order, and every header placed is the oldest of its class
- descriptor entries, every entry is free or in use by exactly one list or
  window entry, never both, and every class list reaches its tail
- window, no read into a full window, and at most one entry of each class
- bounded wait, a class with a queued message, no entry and a credit is
  passed over by at most two reads at edges at which it could have been
  read (a free place, or both entries blocked)
- drain, a liveness property that from every state every class that gets
  credits can drain, which is where the model checks that a message in the
  window can be sent, because its decision is free
- deadlock, with Murphi's stuttering deadlock detection, which sees a stuck
  state once the single link-down has been spent
- latency, a message that waits alone (its class holds a credit and no
  other message, and no other class of the channel holds a credit) is read
  at most one edge late
- that a removed entry has always landed

An entry whose class holds a credit is never removed, because a removal
needs its counter at 0. The bounded wait and the drain check together
therefore say that a class with a message and a credit gets into the window
once the entries with credits ahead of it have been sent, and can then be
sent itself. That the decision does send them is the pipeline model's
concern.
Covers confirm that the model reaches a removal into a list that holds
messages, a removal at the edge at which a message of the removed class joins
its empty list, a removal that leaves the list with the removed message
alone, a link-down at a removal edge, a credit granted to the class removed at
the last edge, a class passed over twice, both places held by blocked
entries, and a lone message read one edge late.

The model leaves out slots, flits, images and the half rule (the pipeline
model has them), cells, core resets and more than one link-down, and the
delay of a credit return. In the model a header credit comes back when the
header is placed, earlier than in the design, which only adds behaviour. It
also leaves out the register that holds the queue's next free descriptor
index. A write takes an entry that is free after the previous edge, so an
entry freed by the decision at edge ``t`` can be written at ``t+1`` at the
earliest, as in the design.

Decisions
---------

The models had to fix the points below. The Interface page states
decisions 1 to 9, and its section Pipeline timing now states decisions 13,
15 and 17 and the latency figures of decision 20 as rules for
``LOOKAHEAD`` 2. Decisions 10 and 11 are not yet in it. The others are
choices of the models or consequences of the rules, and need no rule of
their own.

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
    new one (case M5). The macro data sheet therefore keeps ``link_up`` high
    for at least 64 ``lane_clk`` cycles once it rises, even if ``port_en``
    falls or ``lane_rst_n`` is asserted sooner.
12. At ``LOOKAHEAD`` 2 the window has two places. A read of the first kind
    goes to the first free place, and a rotation read takes the place of
    the entry it removes. Which place an entry holds changes no decision.
13. The rotation, the slot decision and the bounded-wait check all test the
    credit counters as they stand after edge ``r-1``. A grant that arrives
    between two edges counts at the second.
14. The removal takes the blocked entry whose class comes first in
    round-robin order from the read pointer. That pointer has moved past
    the class of the read sampled at ``r-1``, so the entry of that read is
    always last in the order, and an entry whose read is still in flight is
    never removed. The model asserts this (case R9). A directed case that
    removes an entry whose read was sampled at the edge before therefore
    cannot be made. The nearest case removes the landed entry while the
    other entry's read is in flight.
15. At a removal edge the class's list registers change together. The
    fetch pointer takes the removed index. The tail takes the index of a
    message of the class written at that edge, if there is one, else the
    removed index if the list was empty, else it keeps its value. The
    removed entry links to the old fetch pointer if the list held messages,
    else to the written message if there is one. A read at that edge is
    always of another class, and the decision never takes the removed entry
    (cases R6 to R8).
16. The slot decision frees the descriptor entry at the edge ``t`` at which
    it places the header. A write at ``t`` takes an entry that was free
    after ``t-1``, so the freed entry is written again at ``t+1`` at the
    earliest.
17. A link-down at edge ``r`` clears the counters after the read and the
    decision of that edge have used them, and the grants of the next link
    come later. A rotation decided on the state after ``r-1`` therefore
    still takes place at ``r``, and the window entries stay.
18. One credit per class is enough at 2, because a class holds one entry
    and the decision takes at most one of its headers at an edge. A counter
    of 2 behaves as a counter of 1 whose next grant arrives in time, and
    the run with counters up to 2 passes as well.
19. Release 1.0's read rule makes no read of the second kind at 2, because
    the entries plus the classes without one always number 3 or more, and
    its read of the first kind has no room condition. Applied at 2 without
    change, it reads into a full window (case R3, design review WR-2)
    before two blocked classes can hide the third. Variants 1 and 2
    therefore keep the free-place condition of the first kind and leave out
    only the rotation, to show the fault of design review R2-2 (case R1).
20. The idle latency at 2 is 7 edges, and 8 when a rotation read comes one
    edge late, for a message that waits alone (case R10). A message that
    finds the other place held by an entry whose class has a credit waits
    until that entry's header is placed, and a read of the first kind for
    another class can then take the free place first. Its latency can then
    be 9 or more although it reached an idle port (case R11). This was
    derived by hand from the rules and seen in a run of the model with a
    decision that takes every entry it can, which is not part of
    ``make model``. At 3 to 6 such a message always finds its own place.

Counterexamples
---------------

Every counterexample below is a directed test case at full size. Case M5
came from the rules without a minimum link-up time, and case R11 was
derived by hand (decision 20). The others come from a rule broken on
purpose, to show that the check sees it.
The constant ``FAULT`` in each model selects the broken rule, and
``make model`` leaves it at 0. ``make model-fails`` runs every value, and
you replay one case with its own target, for example::

    make model-fail-rotation-4

The trace is then in ``build/model/fails/rotation-4/checker.log``. With two
threads the trace found can differ from run to run, but it ends in the same
check. The rotation traces below are the shortest, from runs with one
thread.

Cases R1 to R11 are at ``LOOKAHEAD`` 2 on one channel. Edge 1 is the first
edge of the case, and a message "written at edge n" joins its class list at
edge n, which is its edge ``A+1``. Unless a case says otherwise, a class
holds no credit.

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
     - With a link-up of the data sheet's minimum length (decision 11), the
       port holds exactly one response credit on the new link. The two-cycle
       link-up of the stimulus breaks that minimum.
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
   * - R1
     - rotation, ``FAULT`` 1 (no rotation), class passed over three times;
       ``FAULT`` 2, deadlock; ``FAULT`` 2 without deadlock detection, drain
     - Grant class 0 one credit. Write a class 1 message at edge 1, a class
       2 message at edge 2 and a class 0 message at edge 3. Classes 1 and 2
       are read at edges 2 and 3 and hold both places, blocked. The traces
       of ``FAULT`` 2 show the same with the classes in another order.
     - A rotation read of class 0 at edge 4 removes the class 1 entry, and
       the class 0 header is placed at edge 6 at the earliest. Classes 1
       and 2 are each delivered once when their credits come (design review
       R2-2).
   * - R3
     - rotation, ``FAULT`` 3 (release 1.0's read rule and queue), read into
       a full window
     - Write a class 0, a class 1 and a class 2 message at edges 1, 2 and
       3.
     - Classes 0 and 1 hold both places after edge 3, and class 2 is not
       read at edge 4. Its message waits in its list, and each message is
       delivered once when credits come.
   * - R4
     - rotation, ``FAULT`` 4 (rotation over release 1.0's queue), message
       lost
     - As in case R1.
     - A rotation read of class 0 at edge 4 removes the class 1 entry, and
       the class 1 message goes back to its empty list. It is read again
       and delivered once when class 1 gets a credit. With a second class 1
       message written before edge 4, the first is still delivered first
       (design review WR-1).
   * - R5
     - rotation, ``FAULT`` 5 (push back, with the descriptor entry freed at
       the read), entry free and in use
     - The trace ends at the read of one class 0 message, written at edge 1
       and read at edge 2, whose entry is then free while its window entry
       holds it. To see the harm, write a class 1 message at edge 3, which
       takes the lowest free entry, then grant class 2 a credit and write a
       class 2 message at edge 5.
     - A rotation read of class 2 at edge 6 removes the class 0 entry. The
       class 0 message keeps its descriptor entry until its header is
       placed, the class 1 message never shares it, and each message is
       delivered once with its own images.
   * - R6
     - rotation, ``FAULT`` 6 (push back to the tail of the list), class out
       of order
     - Grant class 0 one credit. Write class 1 messages at edges 1 and 2, a
       class 2 message at edge 3 and a class 0 message at edge 4.
     - A rotation read of class 0 at edge 5 removes the first class 1
       message and puts it back in front of the second. The two class 1
       messages are delivered in order once class 1 gets credits.
   * - R7
     - rotation, ``FAULT`` 7 (a removal into an empty list ignores a write of
       the same edge), message lost
     - Grant class 0 one credit. Write a class 1 message at edge 1, a class
       2 message at edge 2, a class 0 message at edge 3 and a second class 1
       message at edge 4.
     - At edge 4 the rotation puts the first class 1 message back into its
       empty list while the second joins it. Both are delivered once, in
       order, when class 1 gets credits.
   * - R8
     - rotation, ``FAULT`` 8 (blocked unless the counter covers two headers),
       message duplicated
     - Grant classes 0 and 1 one credit each. Write a class 0 message at
       edge 1, a class 2 message at edge 2 and a class 1 message at edge 3.
     - The decision places the class 0 header at edge 4, and no rotation is
       made, because the class 0 entry is not blocked. The class 1 message
       is read into the freed place at edge 5. The class 0 message is sent
       once (design review WR-3).
   * - R9
     - rotation, ``FAULT`` 9 (the removal takes the entry last in round-robin
       order), a removed entry has landed
     - As in case R1.
     - The rotation at edge 4 removes the class 1 entry, which landed at edge
       3, and keeps the class 2 entry, whose read was sampled at edge 3.
   * - R10
     - rotation, ``FAULT`` 10 (a lone message must be read on time), lone
       message read late
     - Grant classes 0 and 1 one credit each. Write class 0 messages at
       edges 1 and 2 and a class 2 message at edge 4. The first class 0
       message is read at edge 2 and placed at edge 4. Write the class 1
       message at edge 5.
     - The class 2 message is read at edge 5 and the second class 0 message
       at edge 6, into the last free place. A rotation read of class 1 at
       edge 7 removes the class 2 entry, one edge late, and the class 1
       message's idle latency is 8.
   * - R11
     - by hand from the rules (decision 20)
     - Grant classes 0 and 1 one credit each. Write a class 0 message at
       edge 1, a class 2 message at edge 2, the class 1 message at edge 3
       and a second class 0 message at edge 4. No flit is in progress when
       the class 1 message arrives.
     - The first class 0 header is placed at edge 4, so the class 1 message
       finds no place at edge 4, its edge ``A+2``. The second class 0
       message takes the free place at edge 5, and a rotation read of class
       1 follows at edge 6. The class 1 message's idle latency is 9, above
       the bound of 8, until the specification settles decision 20.
