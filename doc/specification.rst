Specification
=============

Bandama-ARB is the transmit side of one four-port tile of a CXL switch. Each
port takes messages from the switch crossbar, keeps them in one queue per
channel (.io, .cache and .mem), packs them into 256-byte flits and hands every
flit, 32 bytes a cycle, to the logical-PHY macro ``lphy_quad``. The macro adds
FEC, keeps the replay buffer and stripes the flits onto the lanes. The tile is
built in ASAP7 and runs at 1.0625 GHz (941.176 ps) at the SS corner (0.63 V,
100 C). A speed grade of the same design runs at 1.125 GHz (section
Clocking).

The ports, formats, pack rules, registers, resets and cycle timing are those
of the interface specification. This page refers to its sections and does not
repeat them.

The design
----------

The tile has two levels. The partition ``arb_port`` is hardened once and
placed four times. The top ``arb_tile`` holds the four partitions, the spine
stations, the macro interface, the register slave and the macro. A message
passes these stages:

1. The crossbar sends the message as beats on ``xb_*``, and ingress writes its
   images into the queue of its channel, one 16-byte cell for each image.
2. The message's descriptor record joins the list of its class.
3. The look-ahead window reads the oldest records of each class ahead of need.
4. The slot arbiter chooses the kind of each flit at its boundary, and the
   content of both slots of each beat.
5. The flit datapath reads the chosen images, muxes them into the beat, adds
   the flit header, the credit-return field and the CRC, and drives ``tx_*``.
6. The spine station registers the beat, and the macro captures it.
7. The macro sends the flit on its lanes (``lane_data``).

A port moves one flit of 256 bytes every 8 cycles, which is 256 / 8 x 1.0625
GHz = 34 GB/s. An x4 link at 64 GT/s carries 32 GB/s. A flit takes 8 x 0.941
ns = 7.53 ns at the port and 8 ns on the link, so the macro takes 16 flits in
17 port flit times and holds ``tx_ready`` low about one flit time in seventeen
(DR-12). With ``tx_ready`` always high and a flit started at every boundary,
a port delivers 256 x 1000 / 8 = 32,000 bytes per 1,000 cycles. It does so
at every ``LOOKAHEAD`` and with any traffic, because once a flit has started
the next one starts at the next boundary while a message with a credit is
held, whether or not an entry of its kind has landed (the interface
specification, sections Pack rules and Pipeline timing).

================================ ================ ================
figure                           1.0625 GHz       1.125 GHz grade
================================ ================ ================
port rate, 256 / 8 x f           34 GB/s          36 GB/s
flit at the port, 8 cycles       7.53 ns          7.1 ns
flits taken in port flit times   16 in 17         8 in 9
link, bytes per 1,000 cycles     30,118           28,444
================================ ================ ================

At both rates the port is faster than the link, so the macro paces it with
``tx_ready``. The requirements count in cycles, so the 32,000 bytes per 1,000
cycles with ``tx_ready`` high and the idle latency of at most 8 cycles hold
for both grades.

Partition arb_port
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - unit
     - count
     - job
   * - ``ingress``
     - 1
     - accepts beats, writes the queues, links each message into its class
       list, returns crossbar credits
   * - ``msg_queue``
     - 3
     - stores the messages of one channel (four ``fakeregfile_64x64`` and one
       ``fakeregfile_32x46``), with the class lists and free lists
   * - ``lookahead``
     - 1
     - holds a window of ``LOOKAHEAD`` descriptor records for each channel
   * - ``slot_arbiter``
     - 1
     - chooses the flit kind and both slots of each beat, and keeps the
       link-partner credit counters
   * - ``flit_datapath``
     - 1
     - reads the data SRAMs, assembles the beat, inserts header, credit field
       and CRC, and registers ``tx_*``
   * - ``crd_return``
     - 1
     - accumulates receive credits and decides when a return is due

``ingress``
~~~~~~~~~~~

A beat is accepted when ``xb_valid`` and ``xb_ready`` are both high.
``xb_ready`` stays high whenever the partition is out of reset, because the
credits held by the crossbar already guarantee room for every beat it sends.
The core reset forces ``xb_ready`` low directly, so no beat is accepted at or
after the edge at which the reset is asserted (DR-08).

For each image, ingress takes a cell from the free list of the half that the
queue's alternation names (see Queue storage), and writes both images of a
beat at the next edge. On the last beat of a message it writes the descriptor
record and links the message into its class list (the interface
specification, section Pipeline timing, rule 1). Images of the low half of
``xb_data`` can therefore go into the high half of the queue, so each half of
the write path has a 2:1 mux in front of it.

Ingress also drives the two credit-return lanes. A return is requested when
the last image of a message has been read, or when the message is discarded at
link-down. At most two messages end in one beat, which is why there are two
lanes. Returns beyond two in one cycle can only come from a discard, and they
wait in order for a free lane.

``msg_queue``
~~~~~~~~~~~~~

Each channel has its own ``msg_queue``, with 128 data cells and 32 descriptor
entries. Its storage, lists and free lists are described under Queue storage.
A queue makes at most one descriptor read per cycle, for the window, and
reads at most one cell from each half per cycle, for the datapath.

``lookahead``
~~~~~~~~~~~~~

``lookahead`` holds up to ``LOOKAHEAD`` records for each channel, copied from
the heads of the channel's class lists, and chooses each cycle's descriptor
read. The window and its sizing are described under Look-ahead window below.

``slot_arbiter``
~~~~~~~~~~~~~~~~

``slot_arbiter`` chooses the kind of each flit at its boundary, and fills the
two slots of every beat from the open message and the window entries of the
flit's channels. It holds the nine 8-bit link-partner credit counters. They
clear once, on the falling edge of ``lp_link_up``, and they add every grant
whenever it arrives (DR-07). It also drives the ``sts_*`` pulses. The decision
is described under Slot arbiter below.

``flit_datapath``
~~~~~~~~~~~~~~~~~

The datapath has three stages after the decision (the interface specification,
section Pipeline timing, rule 5): the read of the data SRAMs, the beat
register, and the ``tx_data`` register with the flit header, the credit-return
field and the CRC. Each slot takes one of the six half outputs of the three
queues, or zero. Slot 0 holds the 2-byte flit header and bytes 0 to 13 of a
short header image, so only slot 0 needs a fixed 2-byte offset and no byte
rotator is needed (DR-03).

The CRC is kept as a 64-bit state that an XOR network updates once per beat.
Beats 0 to 6 feed all 256 bits into the network, and beat 7 feeds only its
first 18 bytes (flit bytes 224 to 241). The CRC of beat 7 goes into the same
beat, so the network of the last beat drives the ``tx_data`` register
directly. This network and the slot decision are the two paths that compete
for SLVT cells.

The credit-return field is taken from ``crd_return`` at the decision of beat
7, from the accumulators as they stand before that edge, and travels with the
beat to the CRC stage. Taking it later would leave the return due at the next
boundary and start a second flit with nothing in it.

``crd_return``
~~~~~~~~~~~~~~

``crd_return`` holds nine 12-bit accumulators of receive credits, one for each
class, with an age counter each. It tells the arbiter when a return is due (the
interface specification, section Pack rules, rule 9) and, for every flit,
chooses the class whose whole count goes into the field, round robin over the
class indices in ascending order. The due test of each class is registered as
``due_class`` beside ``due``, with the same reset. The pick's request is
``due_class`` while ``due`` is set and the classes that hold credits
otherwise, which costs one mux level ahead of the pick. The chosen accumulator
is cleared at the edge at which the field is taken. Credits that arrive in the
same cycle stay in the accumulator for a later flit.

Tile arb_tile
-------------

====================== ================== ============ =======================
unit                   instances          clock        job
====================== ================== ============ =======================
``arb_port``           ``u_port0`` to     core_clk     the four ports
                       ``u_port3``
``spine_station``      ``u_station0`` to  core_clk     one register stage each
                       ``u_station3``                  way between a partition
                                                       and the macro
``lphy_if``            ``u_lphy_if``      core_clk     link state into
                                                       core_clk, port enables
``ahb_slave``          ``u_ahb``          fab_clk      AHB-Lite register slave
``reg_bridge``         ``u_bridge``       fab_clk and  one register access at
                                          core_clk     a time between clocks
``tile_regs``          ``u_regs``         core_clk     configuration, status
                                                       and counters
reset synchronizers    one per domain     core_clk and release of
                                          fab_clk      ``core_rst_n`` and
                                                       ``fab_rst_n``
``lphy_quad``          ``u_lphy``         core_clk and the logical-PHY macro
                                          lane_clk
====================== ================== ============ =======================

``spine_station``
~~~~~~~~~~~~~~~~~

Each station registers ``tx_valid``, ``tx_sof`` and ``tx_data`` on the way to
the macro, and ``tx_ready`` and ``lp_crd_*`` on the way back. The stations sit
just north of the macro's flit pins, in port order with port 0 westmost. The
buses of ``u_port0`` and ``u_port3`` reach them over the inner partitions and
are rebuffered in the spine before the station.

``lphy_if``
~~~~~~~~~~~

``lphy_if`` passes each ``link_up`` bit of the macro through a two-flop
synchronizer into core_clk and drives ``lp_link_up`` of the port from it. It
holds the macro's ``port_en`` low from the assertion of the core reset until
the partitions have left reset. It has no other function, and the macro's
lane-side signals go straight to the tile's ``lane_*`` ports.

``ahb_slave`` and ``reg_bridge``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ahb_slave`` decodes AHB-Lite transfers on fab_clk and gives the ERROR
response that the interface specification, section Registers, calls for. It
learns that the core domain is in reset through a synchronizer of the core
reset state. ``reg_bridge`` carries one access at a time to core_clk and back
by a request and acknowledge handshake, each through a two-flop synchronizer,
with address and data held stable while the request is open. The fab_clk side
inserts wait states until the acknowledge returns.

``tile_regs``
~~~~~~~~~~~~~

``tile_regs`` holds the registers listed in the interface specification,
section Registers. It drives the ``cfg_*`` inputs of each partition from that
port's CTRL register, and counts the ``sts_*`` pulses in the RC counters.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

``core_rst_n`` and ``fab_rst_n`` each pass a reset synchronizer in their own
domain, which asserts at once and releases after two edges. The partitions
take the synchronized core reset. ``lane_rst_n`` goes straight to the macro,
which synchronizes it on its lane side.

``lphy_quad``
~~~~~~~~~~~~~

The macro is a black box in the top. The project writes its LEF, its Liberty
for SS, TT and FF with the data sheet's figures, and a Verilog stub, and a
behavioural model stands in for it in simulation. The FF view lets the
outputs on ``clk`` change at the pin, because the data sheet gives no earliest
change (Clocking, below). Its flit pins are on its
north edge, its lane pins on its south edge and its supply pins on M6, mostly
along the south edge.

Queue storage
-------------

A queue stores 64 entries of 32 bytes in four ``fakeregfile_64x64``, each
holding 64 bits of every entry with its own address. The two SRAMs that hold
bits 0 to 127 form the low half and the other two form the high half. A cell
is one entry of one half, so it holds one 16-byte image, and a queue has 64
cells in each half. Each half is written at one cell per cycle and read at one
cell per cycle.

Consecutive images of a queue are placed in alternate halves in the order in
which they arrive, across message boundaries, starting with the low half after
a core reset. A header and its first data image are therefore always in
different halves, and so are two header-only messages that follow each other.
A beat can then take any two neighbouring images of one queue, and the rule
that a beat never takes two images from one half of one queue (the interface
specification, section Pack rules, rule 6) costs slots only between messages
that are not neighbours (DR-02). A fixed mapping of images 2k and 2k+1 to the
low and high halves would put every header in the low half, and two header-only
messages of one channel could then never share a beat.

Each queue keeps one list of messages for each of its three classes, over the
shared storage, with a head and a tail pointer for each class. Messages of one
class leave in order, and a message leaves its list as soon as it is sent,
whatever the other classes do. A free list of descriptor entries and one free
list of cells for each half hand out storage in any order. A class that waits
for link-partner credits therefore never holds storage that another class of
its channel needs (DR-06). Keep the list links in flops beside the descriptor
SRAM (32 entries of 5 bits a queue), so that a message joins its list with one
write and the window can read a class's next message in the cycle after the
previous one.

The descriptor record needs these fields. Their order is the RTL's choice.

============= ===== ===========================================================
field         bits  content
============= ===== ===========================================================
images        3     image count, as in the descriptor
class         2     class within the channel
short         1     the header fits slot 0
first half    1     half that holds the header image
cells         30    cell address of each of up to five images, 6 bits each
============= ===== ===========================================================

The record takes 37 of the 46 bits of a descriptor entry. The crossbar's tag
is not stored.

A cell goes back to its free list at the edge at which its image is read, so
that it can be written again at the next edge at the earliest. A read and a
write of one address then never fall in the same cycle, where the register
file reads an unknown value. The descriptor entry goes back to its free list
at the edge at which the window reads the record, because the window keeps a
copy of it. At ``LOOKAHEAD`` 2 it goes back at the edge at which the slot
decision places the message's header instead (Look-ahead window, below). In
both cases the entry is free before the message's header credit comes back,
so the 32 header credits bound the entries in use. The storage of a message
discarded at link-down is freed in the cycles after the edge, because the
link then stays down for far longer.

Crossbar credits
----------------

The credits match the storage of a queue. There are as many header credits as
descriptor entries (32) and as many image credits as cells (2 x 64 = 128). The
credit rules are in the interface specification, section Crossbar credits, and
this section gives their reasons.

A message costs its image count rounded up to an even number of image credits.
A message of ``N`` images holds at most ``ceil(N/2)`` cells of either half,
and it is charged ``2 x ceil(N/2)`` credits. While the outstanding image
credits are at most 128, every half therefore has a free cell for every image
that the crossbar can send. Without the rounding this fails because classes
free their cells out of order. Take alternating 5-image messages of a class
that is blocked and 1-image messages of a class that flows. Every blocked
message starts in the low half and holds 3 low and 2 high cells, and the
flowing messages are freed at once. Twenty-two blocked messages cost only 110
credits and 22 headers, but they need 66 low cells against 64. With the
rounding, 22 of them would cost 132 credits, so at most 21 (63 low cells) can
ever be outstanding (design review R2-3).

Each class has a reserve of one header credit and six image credits, which is
the cost of the largest message (5 images, rounded to 6). Without the reserve,
requests that wait for link-partner credits could take every credit of their
channel and lock out the responses whose delivery the link partner needs
before it grants more request credits. The reserve keeps room for one message
of every class at all times. Credit returns carry the channel and class of
the message, so that the crossbar can count the outstanding credits of each
class (design review R2-1).

Look-ahead window
-----------------

The window of a channel holds up to ``LOOKAHEAD`` records, each a copy of one
queued message's record, taken from the heads of the class lists. The read
order, the class limit, the rotation at ``LOOKAHEAD`` 2 and the edges at which
an entry can be used are given in the interface specification, section
Pipeline timing, rules 2 to 4.

A place taken by the decision at edge ``t`` is read again at ``t+1`` at the
earliest and can be used again at ``t+3``. To start a new message on every
decision, a channel therefore needs three entries, one for each of the
decisions at ``t``, ``t+1`` and ``t+2``. A class alone holds
``max(1, LOOKAHEAD-2)`` entries, so ``LOOKAHEAD`` of 5 keeps that rate for one
class on its own. The workload run's slot-fill figure shows the effect of the
parameter. The first synthesis of the partition counted 22,352 cells at 4,
22,995 at 5 and 23,627 at 6, against the planned 23,000, so ``LOOKAHEAD`` is
5 (run record Synthesis size against LOOKAHEAD). Any value from 2 to 6 must
work.

Every class with a queued message must always find a place for its oldest
message, or a window full of credit-blocked classes can hide the class that
must progress (design review R2-2). Note that the class limit of
``LOOKAHEAD-2`` keeps that promise by itself only for ``LOOKAHEAD`` of 3. From
4 on, two blocked classes can fill the window with ``2 x (LOOKAHEAD-2)``
entries. To keep the promise for every value from 3 to 6, read a class's
second or later message only while the window, after that read, still has a
free place for each class of the channel that has no entry. A class can then
hold at most one entry plus the ``LOOKAHEAD-3`` spare places, which is the
class limit.

With ``LOOKAHEAD`` of 2 a channel has three classes and two places, so no read
rule can keep a place for every class, and two blocked classes can hold both
places. The window then rotates. When both entries are blocked and the third
class has a queued message and a link-partner credit, that class is read in
place of one blocked entry, and the removed message goes back to the front of
its class list. An entry is blocked when its class's credit counter is 0,
which is the same test that keeps the slot decision from taking it, so a
message is never placed and removed at one edge (design review WR-3). The
credit condition on the class that comes in stops two blocked classes from
trading places at every edge. A read of the first kind at 2 needs a free
place, because the free-place rule cannot promise one (WR-2), and the rotation
read is the only read into a full window.

A removal must not lose or reorder a message (WR-1). The queue at 2
therefore frees a descriptor entry only when the message's header is placed,
and each window entry keeps the index of the entry it was read from, so a
removed message can be linked back in front of its list. At 3 to 6 the read
still frees the entry, as described under Queue storage.

The rotation changes only the read selection and the list pointers. The valid
bit that a removal clears is computed from registered state, the window and
the credit counters after edge ``r-1``, in parallel with the decision's
takes, so the slot loop is not lengthened. Every part of the rotation is
built only when ``LOOKAHEAD`` is 2, and nothing changes at 3 to 6.

Slot arbiter
------------

At a flit boundary the arbiter chooses the kind and checks ``tx_ready`` (the
interface specification, section Pack rules, rules 1 and 2). When no flit is in
progress, every cycle is a boundary, so a port that sees ``tx_ready`` low tries
again in the next cycle. The flit then takes eight consecutive decisions, one
for each beat.

A flit at an idle port starts on a landed entry, so that its first beat can
carry the message. A flit that follows another cannot wait for that: when
the last beats of a flit take every landed entry of a channel, the places
they free are read again one edge later at the earliest and land two edges
after that, so the next boundary finds the channel's next messages still in
flight. The arbiter therefore keeps a chain, a register set at the decision
of beat 7 and kept over boundaries without a start while a class is waiting
(a credit and a message whose header is not placed, queued or in the
window). On a chain a waiting class makes its kind wanted, and the flit's
first beats stay empty until an entry lands. The waiting test is an OR of
the class's ``queued`` bit and its window places, ANDed with the credit
counter's non-zero bit, so the start still depends on registers alone.

Each decision fills both slots of a beat in one cycle against the credits held
at the cycle's start (rules 3 to 8 of the same section). The first slot takes
the open message of the flit's kind or the next candidate in round-robin order
over the classes, and the second slot depends on the first through the half
rule, the credit count of a class chosen twice and the data that follow a
header. To close in one cycle, compute the second slot's choice for each
possible choice of the first slot in parallel and select one when the first is
known, rather than chaining two picks. All state of the loop is registered: the
window's valid bits, the nine credit counters, the round-robin pointer, and one
open message for each kind (its record and the number of images sent).

Credit-only flit
----------------

An idle port with nothing to send starts no flit, so without a rule of its own
it would never return the link partner's credits. If the partner waits for
those credits before it sends anything more, the link stops (DR-01). A return
that is due therefore makes a cache/mem flit wanted even with every queue
empty, and that flit carries only the header, the credit field and the CRC
unless messages join it (the interface specification, section Pack rules, rules
2 and 9).

Every flit of either kind returns one class's count. While any return is due
the class is chosen round robin among the due classes alone, so that a class
at its threshold goes out in the next field instead of waiting behind classes
that are not due. While none is due it is chosen round robin among the classes
that hold any. A port starts a flit at every boundary while a return is due,
so the credits of a class are returned within nine flits of the moment they
become due, because at most eight other classes can be chosen ahead of them.
With ``tx_ready`` high, the link up and the port enabled, credits that arrive
at edge ``a`` reach the macro by edge ``a + cfg_crd_timeout + 85``. That is
the timeout, up to 8 edges to the next boundary for each of the nine flits
(72), and 12 edges from the decision of beat 0 of the last one to the capture
of its beat 7 at the macro, with one edge for the due decision. The credits run checks this bound.

Latency
-------

The idle latency is defined in the interface specification, section Pipeline
timing, with its bound of 8 edges. The design takes 7, one edge per stage. At
``LOOKAHEAD`` 2 a rotation read can come one edge late, and the same section
gives the figures for that case.

==== ==========================================================================
edge event for a message that reaches an idle port
==== ==========================================================================
0    the descriptor SRAM samples the read of the message's record
1    the record is in the window
2    the slot decision that places the header is registered
3    the data SRAMs sample the read of the header's cell
4    the header is muxed into the beat register
5    ``tx_data`` is registered with header, credit field and CRC
6    the spine station registers the beat
7    the macro captures the beat
==== ==========================================================================

When a flit of the other kind is in progress, the message waits for the next
boundary. The worst case is a flit of the other kind whose beat 0 is decided
at edge 2, the first decision that could have taken the message. Its beats are
decided at edges 2 to 9, the message's header is decided at edge 10, and the
macro captures it at 10 + 5 = 15. Each further flit that the .io weight gives
to the other kind adds 8 edges. While .io stays wanted, a cache/mem message
that arrives during the first .io flit after a cache/mem flit therefore waits
up to ``15 + 8 x (cfg_io_weight - 1)`` edges, for a weight of 1 or more. A
boundary at which ``tx_ready`` is low adds the cycles for which
it stays low. The idle_latency run gives ``FIGURE idle_latency_cycles`` and
the busy_latency run gives ``FIGURE busy_latency_cycles``.

Clocking
--------

The tile has three clocks, asynchronous to each other. Their periods are in
the interface specification, section Tile arb_tile. The design is built in
three configurations, which differ only in ``LOOKAHEAD`` and in the period of
``core_clk`` in the functional mode. Each period is met at SS (0.63 V, 100 C).

================== ============= ==================================
configuration      ``LOOKAHEAD`` ``core_clk``
================== ============= ==================================
base grade         5             1.0625 GHz (941.176 ps)
derivative         2             1.0625 GHz (941.176 ps)
1.125 GHz grade    5             1.125 GHz (888.889 ps)
================== ============= ==================================

The 1.125 GHz grade has the function of the base grade, and its ``fab_clk``,
``lane_clk``, uncertainties, scan shift clock and port budgets are the same.
The constraints take the core period from the configuration (the variable
``CORE_PERIOD_NS``), so every configuration reads the same constraint files.
The budget document derives the port budgets and reset windows at both
periods.

``core_clk`` enters on the north edge at the centre of the spine. The top's
tree runs along the north strip to the clock pin of each partition, which is
at the centre of the partition's north edge, and down the spine to the
stations, ``lphy_if``, ``tile_regs``, the core side of the bridge and the
macro.

================ ================== ==========================================
partition        clock pin x (um)   trunk from the root (um)
================ ================== ==========================================
``u_port0``      55.080             222.048
``u_port1``      169.128            108.000
``u_port2``      385.128            108.000
``u_port3``      499.176            222.048
================ ================== ==========================================

Each partition's clock pin is driven early by the partition's own insertion,
taken from its timing view, so that its registers line up with the top's.
The macro's clock pin is driven ahead of the mean arrival at the top's
registers by the macro's internal insertion (the interface specification,
section Macro lphy_quad). The tree must therefore reach the far partitions'
pins 222 um from the root, and the macro's pin, early, while the top's own
registers are clocked at the mean arrival. Set the mean arrival late enough
for the longest early branch.

Count the 160 ps of the macro once. The macro's Liberty arcs carry the data
sheet's figures unchanged, referred to the clock pin, and neither the arcs nor
the SDC add the insertion again. The timer then sees the early pin and the
figures, and the budgets at the macro become these:

================================= ============================================
path                              budget at core_clk, before derates
================================= ============================================
station register to macro input   941.2 - 160 - 110 - 28 = 643.2 ps for the
                                  register's clock-to-output and the wire
                                  (590.9 ps at 888.9 ps)
macro output to station register  outputs valid at -160 + 230 = +70 ps, which
                                  leaves 941.2 - 70 - 28 = 843.2 ps for the
                                  wire and the register's setup (790.9 ps
                                  at 888.9 ps)
hold at the macro input           new data may change from -160 + 25 + 8 =
                                  -127 ps on, and the station launches at 0
hold at the station register      the macro's outputs on ``clk`` may change
                                  at -160 + 0 = -160 ps, against 8 ps of
                                  uncertainty and the register's hold, so the
                                  path needs about 170 ps of delay
================================= ============================================

The data sheet gives only the latest output change, so the earliest is taken
as 0 ps after the pin (the interface specification, section Macro lphy_quad).
One Liberty arc serves both checks of a corner, so the SS and TT views keep
230 ps and the FF view, with which hold is timed, gives 0 ps. Setup from these
outputs is judged at SS, because at FF it is optimistic by up to 230 ps.

The clock tree balances the macro's pin at SS, where it leads the mean
register arrival by 165 ps in the release run. At FF the tree is faster and
the lead falls to 87 ps, while the pin's insertion stays 160 ps, so at FF an
output that changes at the pin reaches a station about 85 ps before its
clock. The
tile meets hold on these 40 paths with no change to the tree. The hold repair
that follows clock tree synthesis, global routing and detailed routing puts a
chain of buffers on each path. On the slowest chains these add about 125 ps
at FF and 370 ps at SS, and the paths keep about 380 ps of setup slack at SS.
The run that shows this is named in the design review, row R2-5.

``fab_clk`` clocks only ``ahb_slave`` and the fab_clk side of ``reg_bridge``,
and enters on the north edge next to the AHB pins. ``lane_clk`` enters on the
south edge and goes only to the macro. Signals cross between clocks only
through the project's synchronizer wrapper (two flops) or the bridge's
handshake with held data. Clock gates are ASAP7 ICG cells behind a wrapper.

Resets
------

What each reset clears and what the other domains see is given in the
interface specification, section Resets. Each reset is asserted
asynchronously and released through a synchronizer in its own domain. Scanned
logic uses a synchronous reset from the synchronizer's output, because no
ASAP7 scan flop has an asynchronous reset. A synchronous reset leaves a
registered output at its old value until the next edge, so every ready or
valid output at a port (``xb_ready``, ``tx_valid``, ``ahb_hreadyout``) is also
forced low directly by its domain's reset (DR-08).

A core reset alone would leave the link up with the link-partner counters
cleared and a flit cut short. It therefore also takes every link down
(DR-05). ``lphy_if`` holds the port enables low, the macro drops the partial
flit, and the link-partner credits start again at the next link-up. The
counters clear on the link-down edge rather than at link-up, because a grant
can reach a partition before the synchronized link-up does (DR-07).

The minimum reset length of 40 ns comes from the crossings that a reset must
clear while it is held:

- Inside its own domain a reset needs one edge, because every register clears
  at the first edge after the synchronizer's output falls.
- A two-flop synchronizer passes a level after two to three cycles of the
  receiving clock. The fab_clk side of the bridge sees a core reset after at
  most 3 x 2.5 = 7.5 ns, and the core side sees a fab reset after at most
  3 x 0.941 = 2.8 ns (2.7 ns at the 1.125 GHz grade).
- An access that is open in the bridge must be abandoned on both sides before
  the reset ends, or a side could leave reset with the other's request or
  acknowledge still high and complete an abandoned write. Returning the
  handshake to idle takes one crossing each way, 2.8 + 7.5 = 10.3 ns, after
  the reset has been seen. Together that is 17.8 ns.
- The lane side needs no more. Once raised, ``link_up`` stays high for at
  least 64 ``lane_clk`` cycles (64 ns), even if ``lane_rst_n`` is asserted or
  ``port_en`` falls sooner, and then stays low for at least 64, whatever the
  length of the reset. That is far longer than the synchronizer and the
  station (about four core_clk cycles), so every lane reset and every core
  reset gives the partitions one clean link-down edge.

40 ns is more than twice the 17.8 ns of the bridge, and the shorter core
period of the 1.125 GHz grade only shortens that figure.

Floorplan
---------

Grid
~~~~

Every partition origin is a multiple of 0.432 um. That is the least common
multiple of the site width (0.054 um), the M3 pitch (0.036 um) and the M5
pitch (0.048 um): 8 sites, 12 M3 tracks or 9 M5 tracks. The platform's M5
tracks start 0.012 um from the origin, so a pin at x in a mirrored copy lands
at W - x, which is on the top's M5 tracks only if the width W leaves 0.024 um
over a whole number of M5 pitches. The partition width is therefore 0.432 um
x n + 0.216 um, a whole number of sites, and pins on the north and south edges
use M5 only, because M3 (offset 0.009 um) and M5 cannot both line up (design
review R3-1).

The height is 392 rows of 0.27 um, 105.84 um. At that height a square
partition held its logic at 59% after the clock tree, against the 54% target,
so the width was derived from the placed area: 122.040 um (n = 282, 2,260
sites) holds 53% after placement, and the routed figure is the one the target
applies to (design review R3-2). A change of the RTL's area by more than about
2% moves the width again, and the floorplan check then fails.

Outline
~~~~~~~

The outline is 619.704 x 114.480 um (5.41:1). From west to east:

============================ ============ ============ ========== ============
item                         x from (um)  x to (um)    width (um) x / 0.432
============================ ============ ============ ========== ============
margin                       0            2.160        2.160      0
``u_port0`` (R0)             2.160        124.200      122.040    5
channel                      124.200      132.624      8.424      287.5
``u_port1`` (R0)             132.624      254.664      122.040    307
spine                        254.664      365.040      110.376    589.5
``u_port2`` (MY)             365.040      487.080      122.040    845
channel                      487.080      495.504      8.424      1127.5
``u_port3`` (MY)             495.504      617.544      122.040    1147
margin                       617.544      619.704      2.160      1429.5
============================ ============ ============ ========== ============

The channels are within the 10 um limit for plain channels between
partitions, and the spine's width is chosen so that the origins of the east
pair stay multiples of 0.432 um. From south to north, the height is a 2.16 um
margin (8 rows), the partitions (392 rows), a 1.08 um gap (4 rows) in which the
wires from the top's ``xbN_*`` ports reach the partitions' pins, and the north
strip of 5.4 um (20 rows). That makes 424 rows, 114.48 um, which is also 265 x
0.432 um. The north strip runs the full width and holds the port buffers and
the clock trunk. The tile floorplan document gives the placement as the flow
makes it.

The macro is 96 um east-west by 24 um north-south, flush with the south edge
and centred in the spine. If the macro's LEF puts its pins on the M5 and M7
track pattern counted from its own origin, the origin must be a multiple of
0.192 um, the common pitch of M5 and M7. The nearest such origin to the centre
is x = 261.888 um, so the macro spans 261.888 to 357.888 um. Its 5 um halo
reaches y = 29 um and leaves 2.224 um to ``u_port1`` and 2.152 um to
``u_port2``. The spine above the halo (110.376 x 80.08 um, about 8,840 um²)
and the north strip (about 3,350 um²) hold the top's own logic, which is
estimated at 14,000 cells. Because the macro is flush with the south edge
inside its halo, there is no room for a buffer on the ``lane_*`` data outputs.
They pass straight from the macro to the ports and are listed as ports that
meet only a macro (DR-13).

Layers
~~~~~~

=========== ==================================================================
level       layers
=========== ==================================================================
partition   every wire and pin on M1 to M5, supply pins on M5
top         signals on M1 to M7, over a partition only M6 (east-west) and M7
            (north-south), M8 and M9 for supply only, no signal below M7 over
            the macro
=========== ==================================================================

The outer partitions' spine-side buses cross the inner partitions on M6
without buffers, from x = 124.2 to 254.664 um (130 um) for ``u_port0``, and
are rebuffered in the spine. Each such bus has 296 wires (see the pin counts
below), against 1,653 M6 tracks across a partition's height.

Partition interior
~~~~~~~~~~~~~~~~~~

The twelve data SRAMs (8.36 x 28 um each) stand in two rows of six, one along
the north edge and one along the south edge. Bits 0 to 127 of every queue are
in the north row and bits 128 to 255 in the south row. Within a row the SRAMs
stand in facing pairs, R0 and MY, with their pin edges towards a 10 um logic
channel. A row is then 6 x 8.36 + 3 x 10 = 80.16 um long, and the remaining
25.68 um at the east end hold the three descriptor SRAMs (6.08 x 16.8 um) and
the window and arbiter, next to the ``tx_*`` pins. The band between the rows
is 105.84 - 2 x 28 = 49.84 um high. It must reach the east edge unobstructed,
because an SRAM blocks M1 to M4 and the partition has no horizontal layer
above M4, so nothing crosses an SRAM east-west.

Utilization
~~~~~~~~~~~

The partition's utilization is 54% of the core, counting cells, taps and
SRAMs, on the routed database. In the first plan the partition was 105.84 um
square, and 54% of its 11,202 um² is 6,049 um². The SRAMs take 12 x 234.1 + 3 x 102.1 = 3,115 um² of it, and
the taps (one every 25 um of row, plus end caps) about 80 um². That leaves
about 2,850 um² for the 23,000 estimated cells, an average of 0.124 um² or
about 8.5 sites a cell. Synthesis then gave 22,995 cells of 6,114 um² with
the SRAMs, and placement with scan flops, repair and taps about 6,830 um², so
the core grew to 122.040 um wide (section Grid). The floorplan check reports
utilization against the target at placement, and the partition's floorplan
document gives the final core.

Pin counts
~~~~~~~~~~

A pin takes every second track of its layer, which leaves room to reach it.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 16 12 14

   * - edge
     - pins
     - length
     - layers
     - slots
     - use
   * - partition north (``xb_*``, clock)
     - 333
     - 122.04 um
     - M5
     - 1,271
     - 26%
   * - partition east (``tx_*``, ``lp_*``, ``cfg_*``, ``sts_*``)
     - 296
     - 105.84 um
     - M4
     - 1,102
     - 27%
   * - top north, above each partition
     - 332
     - 122.04 um
     - M5
     - 1,271
     - 26%
   * - top north, spine
     - 111
     - 110.38 um
     - M5
     - 1,149
     - 10%
   * - top south (lane)
     - 1,026
     - 96 um
     - M5 and M7
     - 1,750
     - 59%
   * - macro north (flit)
     - 1,077
     - 96 um
     - M5 and M7
     - 1,750
     - 62%

The partition's north edge carries the 332 ``xb_*`` pins, directly below the
top's ``xbN_*`` ports, and ``core_clk``. The edge that faces the spine (east
in R0, west in MY) carries 259 ``tx_*`` pins, 10 ``lp_*``, 21 ``cfg_*`` and 6
``sts_*``. The 256 ``tx_data`` pins also fit within the 49.84 um of the
datapath band (519 slots). The reset and scan pins (18) are placed by the
partition's floorplan.

The macro's north edge carries, for each port, 259 flit pins and 9 credit
pins, plus 4 ``port_en`` pins and ``clk``, which is 1,077 pins. On one layer
96 um give only 1,000 slots, so the pins use M5 and M7. A 24 um edge would give
24 / 0.096 + 24 / 0.128 = 437 slots, which is why the macro is read as 96 um
east-west. The tile's south edge carries ``lane_data`` (1,024), ``lane_clk``
and ``lane_rst_n`` directly below the macro's lane pins, and needs both layers
for the same reason. The spine's north edge carries the 86 AHB pins, two
clocks, two resets and 21 scan pins.

Power
-----

================ ==============================================================
level            grid
================ ==============================================================
partition        M1 and M2 rails, M5 straps, whose landings are its supply
                 pins
top              rails and M5 to M7 straps in the spine and the north strip, M6
                 and M7 straps over the partitions landing on their M5 straps,
                 M7 straps over the macro reaching its M6 pins, M8 and M9
                 straps of 2.0 um every 7.2 um over the whole tile, fed from
                 a bump array and the macro's own pads
================ ==============================================================

The static IR-drop budget is 2.5% of the supply on each rail, at every cell
and at the pins of the macro. It is split between the levels because their
drops add. The partition takes 0.8% and the top 1.7%, to every cell of its
own and to the pins of the partitions and the macro. At the TT supply of 0.7
V, that is 5.6 mV and 11.9 mV (17.5 mV together).

The partition's analysis is fed only at the points where the top's grid lands
on its M5 straps, listed from the top's grid. Feeding it over the whole length
of the straps would leave the strap segments between landings counted by
neither level, about 0.67% at a landing pitch of 10.8 um (DR-09).

================================ ======= ======== ============================
macro                            mW each count    total
================================ ======= ======== ============================
``fakeregfile_64x64``            2.5     48       120 mW (30 mW a partition)
``fakeregfile_32x46``            1.0     12       12 mW (3 mW a partition)
``lphy_quad``                    60      1        60 mW
================================ ======= ======== ============================

The macros of the tile take 192 mW together. At the 1.125 GHz grade the
register files' power scales with the clock, so the analysis counts 2.65 mW
for each ``fakeregfile_64x64`` and 1.06 mW for each ``fakeregfile_32x46``
(2.5 and 1.0 mW x 1.125 / 1.0625, rounded up), about 200 mW together with
the macro. The macro's 60 mW is mostly on its lane side and stays. The power
of the logic comes from the sign-off power check on the workload run, which
also gives the activity.

Timing budgets
--------------

The budgets at the tile's ports, and the partition's port budgets derived from
them and from the placed wire lengths of the worst instance, are in the budget
document. The macro's budgets follow from Clocking above. The top is also
timed flat, with both levels' parasitics, in all four placements.

Test and scan
-------------

Each partition has eight scan chains, stitched by location after its first
global placement. At the top, chain ``i`` (0 to 7) runs from ``scan_in[i]``
through ``u_port0``, ``u_port1``, ``u_port2`` and ``u_port3`` in that order to
``scan_out[i]``. This keeps the top to ten scan ports, and because the four
copies are one netlist, each top chain has four segments of equal length.
Chain 8 holds the top's core_clk registers and chain 9 its fab_clk registers,
so no chain changes clock. The first stage of every synchronizer stays off the
chains, and so do the spare flops (``spare_*``) until an ECO takes one into use
(the integration notes, section Spare cells).

In shift mode every clock runs at 10 ns and ``scan_en`` is held at 1. The test
enable of every clock gate is tied to ``scan_en``, so that every gated
register shifts. SLVT cells are at most 28% of the cells of each level and of
the whole tile. The scan shift simulation runs through every chain.

Verification
------------

The reference model in model/ implements the pack rules and the timing of the
interface specification, and the testbench holds the design to its output.
The testbench and its runs are described in the verification plan, and the
Murphi models of the credit and packing protocol and of the window rotation
in the protocol models document. The design review table names the run that
covers each finding. These runs give the figures of the design:

================================ ============== ==============================
figure                           run            target
================================ ============== ==============================
``port_bytes_per_kcycle``        workload       at least 32,000
``slot_fill_pct``                workload       reported
no link underrun                 throttle       checked (DR-12)
``idle_latency_cycles``          idle_latency   at most 8
``busy_latency_cycles``          busy_latency   reported, 15 by design
================================ ============== ==============================

No run has been made yet.
