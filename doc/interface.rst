Interface
=========

Bandama-ARB is the transmit arbiter and flit packer of one four-port CXL
switch tile. This page specifies what is seen at the ports of the port
partition ``arb_port``, of the tile ``arb_tile`` and of the logical-PHY macro
``lphy_quad``, and at the registers. You can verify the design from this page
alone.

All signals are active high unless the name ends in ``_n``. A field that
travels with a valid bit (``tx_sof`` and ``tx_data`` with ``tx_valid``, each
lane of ``xb_crd_chan``, ``xb_crd_class`` and ``xb_crd_images`` with its bit
of ``xb_crd_valid``, ``ahb_hrdata`` with an answered read) is defined only
while that bit is set, and may be unknown after reset until then. A bus is numbered
from bit 0, and byte ``i`` of a bus is bits ``8i+7`` to ``8i``. Every
``core_clk`` input of a partition is sampled at the rising edge, and every
output is driven from a register unless the table says otherwise.

Channels and classes
--------------------

Each port has three channels with three message classes each. A class index
``4*channel + class`` names one of the nine classes on the ``*_class[3:0]``
buses below. Indices 3, 7 and 11 to 15 are not used, and 15 means "none" in
the credit-return field.

======= ===== =============== =============== ===============
channel tag   class 0         class 1         class 2
======= ===== =============== =============== ===============
.io     0     posted          non-posted      completion
.cache  1     request         response        data
.mem    2     request         request w/ data back-invalidate response
======= ===== =============== =============== ===============

Message format
--------------

A message is one header image followed by zero to four data images. An image
is 16 bytes. The crossbar sends a message as ``ceil(N/2)`` beats of one
channel, where ``N`` is the image count. ``xb_valid`` may be low between the
beats of a message, but no beat of another message comes between them.
Image ``2k`` is in ``xb_data[127:0]`` and image ``2k+1`` in
``xb_data[255:128]`` of beat ``k``. The upper half of the last beat of a
message with an odd image count is ignored.

The first beat carries the descriptor ``xb_desc`` and has ``xb_sop`` set.
An image count of 0, 6 or 7, class 3 and channel tag 3 are never sent. The
crossbar guarantees this, and the partition's behaviour for them is not
defined. The partition keeps order only within a class. Any order between
classes, such as posted requests against completions on .io, is the
crossbar's to keep.

======== ====== ===========================================================
bits     field  meaning
======== ====== ===========================================================
2:0      images image count N, 1 to 5
4:3      class  class within the channel, 0 to 2
5        short  the header image fits the 14-byte form (bytes 14 and 15 are
                zero)
45:6     tag    the crossbar's own routing tag; the partition ignores it
======== ====== ===========================================================

Byte 0 of every header image is ``{2'b00, short, class, images}``, the same
fields as the descriptor, so that a receiver can tell a header image from an
empty slot (all zero) and knows how many data images follow. The partition
does not check or change image contents.

Flit format
-----------

A flit is eight beats of 32 bytes on ``tx_data``. Beat ``k`` carries slot
``2k`` in bits 127:0 and slot ``2k+1`` in bits 255:128. ``tx_sof`` is set on
beat 0.

========== =============================================================
bytes      content
========== =============================================================
0 to 1     flit header
2 to 15    slot 0: bytes 0 to 13 of a short header image, or zero
16 to 239  slots 1 to 14, each an image or zero
240 to 241 credit-return field
242 to 249 CRC-64, bits 7:0 of the CRC in byte 242
250 to 255 zero from the partition; the macro fills them with FEC
========== =============================================================

Flit header:

===== ============ ========================================================
bits  field        meaning
===== ============ ========================================================
1:0   kind         1: .io flit, 2: cache/mem flit (0 and 3 are the macro's)
4:2   continued    number of leading general slots (from slot 1) that carry
                   data images of a message started in an earlier flit of
                   the same kind, 0 to 4
15:5  reserved     zero
===== ============ ========================================================

Credit-return field: bits 3:0 are the class index (15 when the field carries
no credits) and bits 15:4 the number of credits returned for that class.

The CRC is CRC-64 with the polynomial 0x42F0E1EBA9EA3693 (ECMA-182), an
initial value of all ones, the input reflected (bit 0 of each byte first) and
the output not reflected, and no final inversion. It covers flit bytes 0 to
241 as one bit stream, byte 0 first and bit 0 of each byte first. For each
bit ``b``: ``f = crc[63] ^ b``, ``crc = crc << 1``, and if ``f`` then ``crc
^= poly``. The check value, the CRC of the ASCII string "123456789", is
0xA0636704226C4566.

Pack rules
----------

These rules decide which image goes into each slot. The reference model in
model/ implements them exactly, and the testbench holds the design to that
model's output.

1. A flit starts only at a flit boundary with ``tx_ready`` high,
   ``lp_link_up`` high and ``cfg_enable`` set. A started flit always goes out
   as eight consecutive beats.
2. The flit kind is chosen at the boundary. A kind is wanted when it has an
   open message (one whose data images continue from an earlier flit), a
   landed window entry whose class holds a link-partner credit, or, on a
   chain of flits, a waiting class. A class is waiting when it holds a
   link-partner credit and a message whose header is not yet placed, whether
   that message's window entry has landed, is in flight or is still to be
   read. A chain begins at the decision of beat 7 of every flit and lasts
   over each boundary without a start at which a class of either kind is
   waiting; a boundary without a start at which none is waiting ends it. The
   decision at edge ``t`` sees the chain and the waiting classes as they
   stand after edge ``t-1``. A cache/mem flit is also wanted when a credit
   return is due (rule 9). When both kinds are wanted, .io has priority
   while fewer than ``cfg_io_weight`` .io flits have been sent since the last
   cache/mem flit, else cache/mem has priority. The count is 0 after reset
   and stops at 15.
3. Both slots of a beat are decided in one cycle against the link-partner
   credits held at that cycle's start. Two new messages of one class in one
   beat need two credits.
4. An open message of the flit's kind takes the next slots until its last
   image is sent. Slot 0 cannot carry a data image, so a flit that starts
   with an open message leaves slot 0 empty and continues at slot 1, and its
   header's ``continued`` field is the number of images that the open
   message still has.
5. A slot that no open message takes starts a new message: the oldest window
   entry, in round-robin order over the classes of the flit's channels, whose
   class holds a credit. Slot 0 takes only a short header. A new message
   consumes one credit of its class. Each flit kind has one round-robin
   pointer over its class indices in ascending order (0, 1, 2 for .io and 4,
   5, 6, 8, 9, 10 for cache/mem). After reset each pointer is at the
   kind's first class (0 and 4). After each new message the pointer moves
   to the class after it, so the second slot of a beat searches from the
   class after the first slot's message, and that class comes last. A class
   that is passed over (no credit, a full header for slot 0, or rule 6) does
   not move the pointer.
6. A beat never takes two images from one half (low or high) of one queue.
   A candidate that would break this is passed over for the next one in the
   order of rule 5, and the slot stays empty if none is left.
7. Data images follow their header in the next slots, with no other message
   between, and continue into the next flit of the same kind (slot 1
   onwards) when the flit ends first.
8. An .io flit carries only .io messages, and a cache/mem flit only .cache
   and .mem messages.
9. A credit return is due when a class's accumulated receive credits have
   waited ``cfg_crd_timeout`` cycles or have reached ``cfg_crd_threshold``.
   The port then starts a cache/mem flit even when no message is waiting,
   and messages may join it. Every flit's credit-return field carries the
   whole accumulated count of one class. While any class's return is due,
   that class is chosen round robin among the due classes. While none is
   due, it is chosen round robin among all classes that hold credits. The
   round robin runs over the class indices in ascending order, and the
   pointer moves to the class after the one returned. The pointer is at
   class 0 after reset.

   The field is taken at the decision of beat 7 from the accumulators as
   they stand before that edge, and the class returned is cleared at that
   edge. A receive credit is registered at the edge that samples it and adds
   to its accumulator at the next edge, and the age of a class counts edges
   from the credit that found its accumulator empty. The age is 0 after the
   edge at which that credit adds and grows by one at each later edge. A
   credit that adds at the edge that clears its class starts the age again
   at 0. The decision at edge ``t`` sees a class's return due when, after
   edge ``t-1``, its age has reached ``cfg_crd_timeout`` or its count has
   reached ``cfg_crd_threshold``. ``crd_return`` registers this test for each class
   as ``due_class``, beside ``due``, which is their OR, so the choice among
   the due classes and the start of the flit use the same test at the same
   decision.

   Releases 1.0 to 1.1 chose the class round robin over all classes that
   hold credits, due or not. Release 1.2 had the present rule as an ECO at
   ``LOOKAHEAD`` 5 only.
10. On the falling edge of ``lp_link_up`` the remainder of a partly sent
    message is discarded, its storage freed and its crossbar credits
    returned, so that the first message on a new link starts with its
    header. The link-partner credit counters clear on that edge.

Crossbar credits
----------------

The crossbar holds, for each channel, 32 header credits and 128 image
credits after reset, and again after every core reset. A message of ``N``
images costs one header credit and ``N`` rounded up to an even number of
image credits, so that each half of the queue can always take its images
(see the design review). Each class has a reserve of one header credit and
six image credits: the crossbar may send a message of class ``c`` only if,
with ``h_j`` and ``d_j`` the header and image credits outstanding for class
``j`` after the send, ``sum_j max(h_j, 1) <= 32`` and ``sum_j max(d_j, 6) <=
128`` over the three classes of the channel. A class that waits for
link-partner credits can therefore never stop another class of its channel.

The partition returns both credits of a message, tagged with its channel and
class, once the message's last image has been read from the queue, or when
rule 10 discards it. Up to two returns come in one cycle, on lanes 0 and 1;
when two messages end in one beat, lane 0 carries the one in the lower slot.
A message's storage is free again at the edge after the decision of its last
image.
``xb_ready`` is high at every edge outside core reset, so the crossbar
credits alone pace the crossbar. The crossbar drops all its outstanding
credits while ``xb_ready`` is low. A return appears on ``xb_crd_*`` for one
cycle, at most four edges after the edge that frees the message.

Link-partner credits
--------------------

The partition keeps an 8-bit credit counter for each of the nine classes.
``lp_crd_valid`` adds ``lp_crd_count`` credits to class ``lp_crd_class``. A
message consumes one credit of its class when its header is placed. The
link partner never grants more than 255 outstanding credits of a class,
and the macro grants credits only while the link of the port is up.
Messages placed in a flit that the macro drops at a link-down are lost.
Their storage and crossbar credits are freed as for a sent message.

Receive credits
---------------

``xb_rxcrd_valid`` adds ``xb_rxcrd_count`` credits to the accumulator of
class ``xb_rxcrd_class``. Accumulators are 12 bits wide, and the receive side
never holds more than 4095 credits of one class for return. A count of 0
is never sent. A class without credits is never due. A threshold of 0 makes
every class that holds a credit due, and a timeout of 0 makes a class due at
the decision after the edge at which its first credit adds.

A link-down leaves the accumulators as they are, and their credits are
returned in the flits of the next link session. Only a core reset clears
them. The credits in the field of a flit that the macro drops are lost,
because their class was cleared at the decision of beat 7. The receive
credits therefore run as one account over link sessions, while the
link-partner counters of the other direction start again at every
link-down. For the two ends to agree, the crossbar must report every credit
that it frees, before and after a link-down alike, and must not start its
receive-credit account again at a link-up. The link partner must keep its
own count over a link-down, take the returns that follow the link-up as
part of it, and count the credits of a flit lost at a link-down as lost.
Both ends can start their accounts again only together with a core reset of
the tile.

The bounds below hold with ``cfg_crd_timeout`` and ``cfg_crd_threshold`` not
0, ``tx_ready`` high, the link up and the port enabled. They count edges
from the edge that samples the credit to the edge at which the macro
captures beat 7 of the flit that returns it.

* In general a credit is returned within ``cfg_crd_timeout`` plus 85 edges.
  Once its class is due, a flit starts at every boundary, and at most eight
  other classes are chosen ahead of it. The specification, section
  Credit-only flit, derives the figure.
* A class that goes out in the first field taken once it is due is returned
  within ``cfg_crd_timeout`` plus 24 edges. Because the due classes are
  chosen first, that holds for every class that alone is due, however many
  other classes hold credits.

If you credit several classes close together, only the general bound
applies. For example, at an idle port with a timeout of 32, classes 0, 1, 2
and 4 are each sampled with one credit at edges ``s`` to ``s+3``, with the
pointer at class 0. All four are due by the first field, so they go out in
turn, at the decisions of edges ``s+41``, ``s+49``, ``s+57`` and ``s+65``,
and the macro captures them 5 edges later. Class 4 therefore reaches the
macro 67 edges after its credit, 35 edges past the timeout.

Port arb_port
-------------

=================== === ===== ==============================================
port                dir width meaning
=================== === ===== ==============================================
core_clk            in  1     core clock
core_rst_n          in  1     core reset, asserted asynchronously, released
                              synchronously by the tile
scan_en             in  1     scan shift enable
scan_in             in  8     scan chain inputs
scan_out            out 8     scan chain outputs
xb_valid            in  1     crossbar beat valid
xb_ready            out 1     beat accepted when both are high; low during
                              core reset (forced low directly by it)
xb_chan             in  2     channel tag of the beat
xb_sop              in  1     first beat of a message
xb_desc             in  46    descriptor, valid with ``xb_sop``
xb_data             in  256   two images
xb_crd_valid        out 2     credit return on lane 0 and lane 1
xb_crd_chan         out 4     channel of each lane, lane 0 in bits 1:0
xb_crd_class        out 4     class of each lane, lane 0 in bits 1:0
xb_crd_images       out 6     image credits returned by each lane (2, 4 or
                              6), lane 0 in bits 2:0; one header credit too
xb_rxcrd_valid      in  1     receive credits to return
xb_rxcrd_class      in  4     their class index
xb_rxcrd_count      in  4     their number, 1 to 15
tx_valid            out 1     flit beat valid; low during core reset (forced
                              low directly by it)
tx_sof              out 1     beat 0 of a flit
tx_data             out 256   flit beat
tx_ready            in  1     room for one more whole flit; sampled only at
                              a flit boundary
lp_link_up          in  1     link state, already in ``core_clk``
lp_crd_valid        in  1     link-partner credit grant
lp_crd_class        in  4     its class index
lp_crd_count        in  4     its number, 1 to 15
cfg_enable          in  1     port may start flits
cfg_io_weight       in  4     .io flits between cache/mem flits
cfg_crd_timeout     in  8     cycles a receive credit may wait
cfg_crd_threshold   in  8     receive credits that make a return due at once
sts_flit            out 1     pulse: a flit started
sts_filled          out 2     slots 0 to 14 filled in this beat
sts_empty           out 2     slots 0 to 14 empty in this beat
sts_stall           out 1     no flit is in progress, none starts, and a
                              queue holds a message
=================== === ===== ==============================================

``cfg_enable`` acts at the edge that samples it. ``cfg_io_weight``,
``cfg_crd_timeout`` and ``cfg_crd_threshold`` act from the decision at the
next edge.

Tile arb_tile
-------------

``p`` is the port, 0 to 3. Every ``xbp_*`` port has the meaning and width of
the partition's ``xb_*`` port of the same name.

=================== === ===== ==============================================
port                dir width meaning
=================== === ===== ==============================================
core_clk            in  1     core clock, 941.176 ps (888.889 ps in the
                              1.125 GHz grade)
core_rst_n          in  1     core reset
fab_clk             in  1     fabric clock, 2.5 ns
fab_rst_n           in  1     fabric reset
lane_clk            in  1     lane clock of the macro, 1.0 ns
lane_rst_n          in  1     lane reset
xbp_*               io  --    crossbar side of port p
ahb_hsel            in  1     AHB-Lite slave select
ahb_haddr           in  12    byte address
ahb_htrans          in  2     transfer type
ahb_hwrite          in  1     write
ahb_hsize           in  3     transfer size; only 3'b010 (word) is served
ahb_hwdata          in  32    write data
ahb_hready          in  1     previous transfer done
ahb_hreadyout       out 1     low during fabric reset (forced low directly)
ahb_hresp           out 1     ERROR response
ahb_hrdata          out 32    read data
lane_data           out 1024  lane words of the macro, port p in bits
                              ``256p+255`` to ``256p``, on ``lane_clk``
scan_en             in  1     scan shift enable
scan_in             in  10    chains 0 to 7 run through u_port0 to
                              u_port3, chain 8 holds the top's core_clk
                              registers and chain 9 its fab_clk registers
scan_out            out 10    scan chain outputs
=================== === ===== ==============================================

Macro lphy_quad
---------------

============== === ===== ======== ==========================================
pin            dir width clock    meaning
============== === ===== ======== ==========================================
clk            in  1     --       core_clk
lane_clk       in  1     --       lane clock
lane_rst_n     in  1     --       lane reset, asynchronous
port_en        in  4     clk      port p may bring its link up
txp_valid      in  1     clk      flit beat valid, for p 0 to 3
txp_sof        in  1     clk      beat 0 of a flit
txp_data       in  256   clk      flit beat
txp_ready      out 1     clk      room for one more whole flit
lpp_crd_valid  out 1     clk      link-partner credit grant
lpp_crd_class  out 4     clk      its class index
lpp_crd_count  out 4     clk      its number
link_up        out 4     lane_clk link state of each port
lane_data      out 1024  lane_clk lane words
============== === ===== ======== ==========================================

The macro's timing is referred to its ``clk`` pin and is the same at every
corner. The data sheet gives the latest output change but not the earliest,
so an output on ``clk`` must be assumed to change at the pin's own edge.

============================== ======== ======================================
figure                         value    source
============================== ======== ======================================
input setup                    110 ps   data sheet
input hold                     25 ps    data sheet
output change, latest          230 ps   data sheet (output valid)
output change, earliest        0 ps     none in the data sheet, so taken as 0
clock insertion behind the pin 160 ps   data sheet
============================== ======== ======================================

The SS and TT timing views carry the latest output change, and the FF view,
with which hold is timed, carries the earliest. At FF the macro's ``clk`` pin
leads the stations' clock by about 80 ps, so the tile delays each of the 40
outputs on ``clk`` (``txp_ready`` and ``lpp_crd_*``) on its way to the
station (the specification, section Clocking). ``link_up`` and
``lane_data`` follow the same figures referred to the ``lane_clk`` pin, which
has no insertion of its own to count, and keep 230 ps in every view, because
``link_up`` enters a synchronizer, which has no hold check, and ``lane_data``
meets no cell in the tile.
``lane_rst_n`` is asynchronous and has no timing figure. The macro raises
``link_up`` no sooner than 32 ``lane_clk`` cycles after ``port_en`` rises.
Once raised, ``link_up`` stays high for at least 64 ``lane_clk`` cycles, even
if ``port_en`` falls or ``lane_rst_n`` is asserted sooner, and then stays low
for at least 64, so that every port sees each link-up and each link-down. The
macro drops any partial flit when the link goes down, and flits that it
receives while the link is down. It makes no credit grant after the lane edge
at which a link goes down, so every grant of a link reaches ``lp_crd_*``
(one station) before the port sees the link go down (a synchronizer and a
station).

Registers
---------

Registers are 32 bits wide at word addresses on ``ahb_haddr``. Only word
transfers are served. An access to an address not listed, a transfer of
another size, and any access while the core domain is in reset end with an
ERROR response, and such a write changes nothing. Every register is in the
``core_clk`` domain and is reached through the register bridge. Every access
that reaches a register inserts wait states. An access refused for its
address or size, or as a write to a read-only register, ends with the
two-cycle ERROR response and no wait state. An access that is still in
progress when ``core_rst_n`` is asserted, or whose address phase comes
within four ``fab_clk`` cycles after it, or within four ``core_clk`` and five
``fab_clk`` cycles after it is released, can end either way.

============ ======= ===== ===============================================
address      name    kind  content
============ ======= ===== ===============================================
0x000        ID      RO    0x4241_5242
0x004        STATUS  RO    bits 3:0 ``lp_link_up`` of ports 0 to 3
0x008        SCRATCH RW    any value, reset 0
0x100+0x40p  CTRL    RW    bit 0 enable (reset 1), bits 7:4 io_weight
                           (reset 2), bits 15:8 crd_timeout (reset 32),
                           bits 23:16 crd_threshold (reset 64)
0x104+0x40p  FLITS   WC    flits started
0x108+0x40p  FILLED  WC    slots 0 to 14 filled
0x10C+0x40p  EMPTY   WC    slots 0 to 14 left empty
0x110+0x40p  STALL   WC    edges counted by ``sts_stall``
============ ======= ===== ===============================================

WC counters are 32 bits, read-only and wrap, and a write of any value
clears one. Reads do not clear them. When a clear and an increment meet in
one cycle, the clear wins and that cycle's increment is lost. Reserved bits
of CTRL read 0. An unaligned address counts as not listed.

A write to ID or STATUS changes nothing. In release 2.1 and before it is
accepted with an OKAY response. From release 2.2 (the ECO on the routed
tile) it ends with the two-cycle ERROR response of a refused access. It is
refused in the address phase, as an unaligned address or another size is,
so it never reaches the register bridge and its response takes exactly as
many cycles as any other refused access. Reads of ID and STATUS, and every
other access, are the same in both releases.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. No port accepts a transfer while the logic behind it is in
reset. Every reset must be held low for at least 40 ns, which covers 42
``core_clk``, 16 ``fab_clk`` and 40 ``lane_clk`` cycles.

=========== ================================= ================================
reset       clears                            seen by the other domains
=========== ================================= ================================
core_rst_n  partitions, stations, lphy_if,    AHB accesses end with ERROR, and
            tile_regs, core side of the       the macro's port enables fall,
            register bridge                   so every link goes down
fab_rst_n   AHB slave, fabric side of the     an open register access is
            register bridge                   abandoned, and core registers
                                              keep their values
lane_rst_n  the macro's lane side             every link goes down, and queued
                                              messages wait for link-up
=========== ================================= ================================

After a core reset the port enables stay low until the partitions have left
reset, and the link-partner credits start from zero at the next link-up.
The synchronizer releases the partitions' reset at the second ``core_clk``
edge after ``core_rst_n`` rises. ``xbp_ready`` then rises at the third edge,
so the first beat can be accepted at the fourth, and the macro's
``port_en`` rises at the 18th edge.

Pipeline timing
---------------

Edges are rising edges of ``core_clk``. The reference model is exact to the
edge in the rules below, so the design must be too.

1. A beat is accepted at an edge when ``xb_valid`` and ``xb_ready`` are
   both high, and its images are written to the queue's data SRAMs at the
   next edge. ``A`` is the edge at which the last beat of a message is
   accepted. The message's descriptor record is written to the descriptor
   SRAM at edge ``A+1``, and the message joins its class list at the same
   edge.
2. The look-ahead window of a channel holds up to ``LOOKAHEAD`` entries,
   each a copy of one queued message's descriptor record. ``LOOKAHEAD`` is
   2 to 6. Each queue makes at most one descriptor read per cycle. The
   next-half bit of every queue is 0 (low half) after reset, keeps its
   value over a link-down, and image ``i`` of a message goes to half
   ``(next_half + i) mod 2``. The next message of the queue starts from
   ``(next_half + N) mod 2``, where ``N`` is the image count. The read
   sampled at edge ``r`` is chosen from the window, the lists and the
   link-partner credit counters as they stand after edge ``r-1``: a class
   with a queued message and no window entry first (a read of the first
   kind), round robin over such classes, else, while the window holds
   fewer than ``LOOKAHEAD`` entries, a class with a queued message that is
   not yet in the window (the second kind), round robin again. The second
   kind of read is made only while the window keeps one free place for
   every class of the channel that holds no entry, so that every class
   with a queued message always finds a place for its oldest message. A
   class therefore holds at most ``max(1, LOOKAHEAD-2)`` entries, which is
   the class limit. Entries of one class are always that class's oldest
   messages, in order. One round-robin pointer serves every kind of read.
   It points to class 0 after reset and moves to the class after the one
   read. A read takes its window place at its own edge ``r``, so the read
   at ``r+1`` counts it, and an entry whose read is still in flight counts
   as an entry wherever entries are counted.

   For ``LOOKAHEAD`` of 3 to 6 that is the whole rule. With 2 places the
   window cannot keep a place for each of three classes, and two
   credit-blocked classes could hold both places for ever. At 2 the
   following rules therefore apply as well:

   - The class limit is 1, so no read of the second kind is made. A read
     of the first kind is made only while the window holds fewer than 2
     entries after edge ``r-1``.
   - An entry is blocked when its class's link-partner credit counter is 0
     after edge ``r-1``. This is the test of the slot decision (rule 4),
     so the decision and a rotation never act on one entry at one edge.
   - When, after edge ``r-1``, the window holds 2 entries, both blocked,
     and the class with no entry has a queued message and a non-zero
     counter, the read at edge ``r`` is of that class (a rotation read). It
     replaces the blocked entry whose class comes first in round-robin
     order from the pointer, and takes that entry's place at edge ``r``.
     The new entry then lands and is used as after any other read
     (rule 3), and the pointer moves as after any other read.
   - The removed message goes back to the front of its class list at edge
     ``r``, so the next read of the class fetches it again. The class's
     fetch pointer (its first message still to be read) takes the removed
     entry's descriptor index, the class is marked queued, and the removed
     entry links to the old first message. If the list was empty, the
     removed entry links to the message of its class written at edge
     ``r``, if there is one, and otherwise becomes the tail. A removed
     class comes back like any other class, by a read of the first kind
     or by a rotation read.
   - A message's descriptor entry is freed at the edge at which the slot
     decision places its header, not at its read. Every window entry keeps
     the index of the descriptor entry it was read from, from the read
     edge on, so an entry whose read is in flight has it too. The
     crossbar's header credits still bound the entries in use.
   - A link-down clears the counters, so every entry is blocked and no
     class comes in by rotation. A rotation decided on the state after
     edge ``r-1`` still takes place at ``r`` when the link falls at ``r``.
     Window entries are not dropped at a link-down.

3. The entry read at edge ``r`` is in the window after edge ``r+1``, so the
   first decision that can use it is the one registered at edge ``r+2``.
4. The slot decision for one beat is registered at edge ``t``. It uses the
   window and the link-partner credits as they stand after edge ``t-1``.
   Entries that it takes leave the window at edge ``t``, so their places can
   be read again at edge ``t+1`` at the earliest.
5. The images chosen at edge ``t`` are read from the data SRAMs at edge
   ``t+1``, muxed into the beat at edge ``t+2`` and registered on
   ``tx_data`` with the header, credit field and CRC at edge ``t+3``. The
   spine station registers them at ``t+4`` and the macro captures them at
   ``t+5``.
6. The decision of beat 0 of a flit can follow the decision of beat 7 of the
   previous flit at the next edge. ``tx_ready`` is sampled in the cycle of
   the decision of beat 0.
7. ``sts_stall`` is set at edge ``t`` when no flit is in progress, none
   starts at ``t``, and a message is held after edge ``t-1``. A message is
   held from edge ``A+1``, when it joins its class list, until the decision
   that places its last image. A message discarded at a link-down is held
   until the second edge after the link-down edge.

The idle latency of a message is the number of edges from edge ``A+2`` (the
read of its descriptor, edge 0) to the edge at which the macro captures the
beat that holds its header. It is defined for a message that reaches an idle
port (no flit in progress, ``tx_ready`` high, a credit of its class held)
and an idle queue (no other message of its channel queued or in the window).
Its descriptor is then read at ``A+2`` at every ``LOOKAHEAD``, the design
gives 7 and the bound is 8. A message that joins a queue holding other
messages can be read later, because one read is made per cycle and, at 2,
because the window may be full. At 2 a rotation read can come one edge late
(8 edges in all) when a read of the first kind for a blocked class took the
last free place at edge 0, and longer waits occur while the other place
holds an entry whose class has a credit, since the message is read only
once that entry's header is placed. For example, messages of classes 0
(with one credit), 2 (without), 1 (with) and 0 again joining at four
consecutive edges give the class 1 message 9 edges, because the class 0
message takes the place freed by the first header and class 1 then comes in
by rotation. Counted from its own
read, a message reaches the macro 7 edges later when no other message takes
its slot. The busy latency is the same count for a message that
arrives while a flit of the other kind is in progress. With ``tx_ready``
high, a cache/mem message among .io traffic waits at most 12 edges at an
.io weight of 0 and ``15 + 8*(w-1)`` at a weight ``w`` of 1 or more,
because the first boundary it can use may follow a cache/mem flit, where .io
has priority for ``w`` flits. A queue that holds only header-only messages
of one class sends at most one header per beat, because it makes one
descriptor read per cycle. A class alone holds ``max(1, LOOKAHEAD-2)``
entries, and a taken entry is replaced three edges later at the earliest, so
one header per beat needs ``LOOKAHEAD`` of 5 or more. At 2 and 3 a class
alone places at most one header every three beats, so its slot fill is
lower.

Once a flit has started, a flit starts at every later boundary at which
``tx_ready``, ``lp_link_up`` and ``cfg_enable`` are high, for as long as a
message with a credit is held (Pack rules 1 and 2). With ``tx_ready`` high
the port therefore carries one flit in 8 edges, 32,000 bytes per 1,000
cycles, at every ``LOOKAHEAD`` and with any class mix and message size. A
flit of a chain can start before an entry of its kind has landed, and its
first beats are then empty. Only the first flit at an idle port waits for a
landed entry, which the idle latency counts.
