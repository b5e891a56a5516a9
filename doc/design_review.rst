Design review
=============

The plan was read against the requirements for faults that a concrete case
can show, in ordinary operation, at limits and mode changes, and in the
budgets. Rows DR-01 to DR-13 come from the first reading, rows R2-1 to R2-5
from a second one, rows R3-1 to R3-8 from the project's own work on the
models, the RTL and the layout, rows B1 to B3 from a reading of the drop
budgets after the first full pass, rows WR-1 to WR-3 from a reading of
the window rotation that release 1.1 adds at ``LOOKAHEAD`` 2, rows CR-1
to CR-7 from a reading of the plan for release 1.2's credit-return ECO, and
rows SB-1 to SB-6 from a review of the plan for release 2.0 (section Second
base), rows SG-1 to SG-4 from a review of the plan for the 1.125 GHz grade
of release 2.1 (section Speed grade at 1.125 GHz), and rows ME-1 to ME-5
from a review of the plan for release 2.2's metal-only ECO (section
Read-only write ECO). Each row gives the failing case, the fix that the
specification now contains, and the run that must show the fix at work.

The state is "passes" when the run that covers the row has been made on the
current design and passed, "specified" when the fix is written in the
specification and its run has not yet been made, and "open" when the fix is
not yet complete. "Open, run pending" means that the fix is in the flow or
the RTL and the run that covers it has not yet been made on it, and "written"
that the fix is a statement of the documents, which no run covers. The bench
runs named here are those of the verification plan, made in sign-off's bench
check at both levels.

.. list-table::
   :header-rows: 1
   :widths: 7 27 9 27 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-01
     - Receive credits owed to the link partner never leave an idle port,
       because no flit starts while every queue is empty. A partner that
       waits for them stops for good.
     - serious
     - A due credit return makes the port start a cache/mem flit with only
       the header, the credit field and the CRC. Messages may join it.
     - credits (credits owed with every queue empty, returned within the
       bound in the specification, section Credit-only flit)
     - passes
   * - DR-02
     - Two header-only messages of one channel lie in the same half, and one
       read port cannot give both to one beat. Writes followed by headers
       lose a slot at every second message, more than the port's margin over
       the link.
     - serious
     - 16-byte cells, with consecutive images of a queue in alternate
       halves. A beat never takes two images from one half of one queue.
     - cases (back-to-back header-only messages and write-then-header
       streams, with full slot fill), workload (``slot_fill_pct``)
     - passes
   * - DR-03
     - A 16-byte header does not fit the 14 bytes of slot 0, and .io bytes
       packed without image boundaries need a 256-bit byte rotator.
     - serious
     - Every message is made of 16-byte images. Slot 0 takes only headers
       marked short and is otherwise empty. .io flits carry whole images.
     - cases (short and full headers, on .io and on cache/mem)
     - passes
   * - DR-04
     - A message whose read just misses the boundary of a flit of the other
       kind reaches the macro after 14 edges, or 22 with ``tx_ready`` low,
       against the bound of 8.
     - serious
     - The bound applies to a message that reaches an idle port. The busy
       case is stated on its own and reported as a separate figure.
     - idle_latency, busy_latency
     - passes
   * - DR-05
     - A core reset alone clears the link-partner counters while the link
       stays up, so those credits are never granted again. A reset in
       mid-flit leaves the macro out of frame.
     - serious
     - A core reset takes every link down. The port enables stay low until
       the partitions are out of reset, the macro drops the partial flit and
       the credits restart at link-up.
     - resets (core reset alone in mid-flit and while idle, every later
       message delivered once)
     - passes
   * - DR-06
     - A .cache request without partner credits at the head of the queue
       holds the storage of the responses sent past it. The channel runs out
       of credits while the partner waits for a response.
     - serious
     - Per-class lists over the shared storage, with free lists. A message's
       storage and credits are freed as soon as it is sent.
     - credits (one class withheld while another flows), the Murphi message
       model
     - passes
   * - DR-07
     - A grant that arrives within the synchronizer delay of link-up meets
       counters still held at zero and is lost for the whole link session.
     - moderate
     - The counters clear once, on the synchronized link-down edge, and count
       every grant. The macro's minimum link-down time covers the path.
     - credits (grants in the first cycle after link-up)
     - passes
   * - DR-08
     - A ready output from a synchronously reset register stays high for one
       edge after the reset is asserted, and the crossbar counts a beat that
       is dropped. ``tx_valid`` and ``ahb_hreadyout`` behave alike.
     - moderate
     - Every ready and valid output at a port is also forced low directly by
       its domain's reset.
     - resets (resets at random phases in mid-traffic, no beat accepted at
       or after assertion)
     - passes
   * - DR-09
     - The partition's IR analysis is fed along its whole M5 straps, while
       the top counts drop only to its landings. The strap segments between
       landings (about 0.67% at a 10.8 um pitch) fall to neither level.
     - moderate
     - The partition's analysis is fed only at the top's landing points on
       its M5 straps, and its abstract has its supply pins exactly there, so
       the top's analysis ends at the same points.
     - the partition's sign-off ir check with those sources (0.59%), the
       tile's (1.05%), and ``make own-ir-sum`` at the worst partition cell
       (1.34%), in the release run
     - passes
   * - DR-10
     - The platform's register-file models are single-port, OR new data into
       the old word and ignore the write mask, and the 32x46 model does not
       parse. The 65th beat into a queue reads a wrong word.
     - moderate
     - The project's own two-port models to the LEF and Liberty pins. They
       overwrite, honour ``wmask_in`` and read X on a read of the address
       being written.
     - workload (every queue wraps its storage at least twice), sign-off's
       gatesim check on the netlists
     - passes
   * - DR-11
     - A 106 um partition width is no whole number of site, M3 or M5
       pitches, so mirrored and unmirrored copies put their north pins on
       different tracks.
     - minor
     - Partitions are 105.84 um square, and every width and origin is a
       multiple of 0.432 um.
     - floorplan check
     - replaced by R3-1
   * - DR-12
     - The port runs at 17/16 of the link rate, so the macro takes 16 flits
       in 17 flit times. A model that throttles one flit in sixteen underruns
       the link.
     - minor
     - One flit time in seventeen, with the macro model driving ``tx_ready``
       from its buffer level.
     - throttle (no link underrun)
     - passes
   * - DR-13
     - The macro sits flush with the south edge inside its halo, which leaves
       no room for a buffer on each ``lane_*`` output.
     - minor
     - The ``lane_*`` data outputs pass straight from the macro and are
       listed, with that reason, as ports that meet only a macro.
     - the top's sign-off electrical and constrained checks
     - passes
   * - R2-1
     - Requests blocked on partner credits use up the shared crossbar
       credits of their channel and lock out the responses of the same
       channel.
     - serious
     - A per-class reserve of header and image credits, with credit returns
       tagged by class.
     - credits (the partner withholds one class until a response of another
       class is delivered), the Murphi message model
     - passes
   * - R2-2
     - The look-ahead window fills with credit-blocked classes and hides the
       class that must progress.
     - serious
     - A further entry of a class is read only while the window keeps a free
       place for every class without an entry (the interface specification,
       section Pipeline timing, rule 2), with ``LOOKAHEAD`` from 3 to 6.
       At 2 this cannot hold with three classes, and the rotation of rows
       WR-1 to WR-3 closes the case.
     - cases (``two_classes_blocked``, ``blocked_class``), credits (window with
       credit-blocked classes), the Murphi pipeline model
     - passes
   * - R2-3
     - Image credits allow a message for which one SRAM half has no free
       cell, because classes free their cells out of order.
     - serious
     - Image credits are charged rounded up to an even number, so each pair
       reserves one low and one high cell.
     - credits (alternating 5-image messages of a blocked class and 1-image
       messages of a flowing class), the Murphi message model
     - passes
   * - R2-4
     - After a lane reset, the rest of a half-sent message goes out on the new
       link without its header.
     - serious
     - On the link-down edge the remainder is discarded and its credits are
       returned (the interface specification, section Pack rules, rule 10).
     - resets (lane reset in mid-message, the first message on the new link
       starts with its header), the Murphi message model
     - passes
   * - R2-5
     - The data sheet gives only the latest output change of the macro
       (230 ps), and the views used it as the earliest too. An output on
       ``clk`` that changes at the pin reaches its spine station about 80 ps
       before the station's clock at FF, and the station captures the next
       cycle's value.
     - serious
     - The FF view takes the earliest change as 0 ps and the SS and TT views
       keep 230 ps. The tile's hold repair buffers the 40 paths from
       ``txp_ready`` and ``lpp_crd_*`` to the stations (the specification,
       section Clocking).
     - tile flow (``make tile-route``), hold at FF on the 40 paths -79.6 ps
       before and +34.1 ps after on a trial layout; in the release run the
       tile's whole sign-off (hold +11.6 ps at FF over the tile) and the
       macro-pin check (``make own-macro-pins``: worst 33.0 ps at FF hold,
       setup at SS 418 ps or more on these paths), and
       ``make own-fail-macro-pins``, which rejects the placed tile before its
       hold repair
     - passes
   * - R3-1
     - With the platform's track offsets (M5 at 0.012 um on a 0.048 um
       pitch), a partition width that is a multiple of 0.432 um puts the
       north pins of the mirrored copies half a pitch off the top's tracks,
       and M3 and M5 cannot both line up.
     - minor
     - The width is 0.432 um x n + 0.216 um (122.040 um), origins stay
       multiples of 0.432 um, and pins on the north and south edges use M5
       only.
     - floorplan check
     - passes
   * - R3-2
     - A 105.84 um square partition holds the logic at 59% after the clock
       tree, against the 54% utilization target.
     - moderate
     - The partition keeps its 392 rows and grows to 122.040 um, so the
       outline becomes about 619.7 x 114.48 um (5.4:1).
     - floorplan check, sign-off placement figures
     - passes
   * - R3-3
     - A class limit of ``LOOKAHEAD-2`` entries alone lets two credit-blocked
       classes fill a window of 4 or more and hide the third class.
     - serious
     - The free-place rule of row R2-2.
     - the Murphi pipeline model with the limit alone (counterexample),
       cases (``two_classes_blocked``)
     - passes
   * - R3-4
     - A credit-return field taken two edges after the decision of beat 7
       leaves the return due at the next boundary, so an idle port sends an
       empty cache/mem flit after every credit-only flit.
     - minor
     - The field is taken at the decision of beat 7 and the class is
       cleared at that edge.
     - credits (DR-01 case with every queue empty)
     - passes
   * - R3-5
     - A link that drops before the port has seen it come up leaves the
       link-partner counters uncleared, so grants of the old link count on
       the new one.
     - moderate
     - The data sheet holds ``link_up`` high for at least 64 lane cycles
       once raised.
     - the Murphi message model (counterexample), resets (lane reset)
     - specified
   * - R3-6
     - Header-only messages of one queue cannot fill both slots of every
       beat, because a queue makes one descriptor read per cycle. DR-02's
       full slot fill holds only across two queues.
     - minor
     - None in the design: a second read port would need a second
       descriptor SRAM. ``LOOKAHEAD`` of 5 gives one class alone one header a
       beat, and the interface specification states the limit.
     - cases (``one_class_headers``, ``two_channel_headers``)
     - passes
   * - R3-7
     - The bench's test data held only the message number modulo 256, and
       the descriptor byte names no channel. A .cache header and a waiting
       .mem header 256 messages apart were equal, and the scoreboard reported
       a class-order fault that the partition did not make.
     - moderate
     - From byte 2 on, the test data carries the number's upper bits, and
       the scoreboard matches a header by its whole image.
     - workload seeds 1 to 20 (seeds 3 and 12 failed before)
     - passes
   * - R3-8
     - A queue half or the record store whose last free entry is taken, or
       which has none, at the edge that frees another offered an entry in
       use at the next edge, because the freed entry joins the registered
       search one edge later.
     - serious
     - The queue offers the entry freed at that edge whenever the search
       finds none.
     - the message queue's unit test (``make unit-test``)
     - passes
   * - B1
     - The top's grid, not only the boundary between the levels, is short.
       Of the 44.5 mV that sign-off read at ``u_port3``, about 16.6 mV was
       the partition's own M5 between its strap centres and the landings,
       counted by both levels. Without it, M6 to M9 as built still drop
       about 21.5 mV (3.1%) at the worst landing of ``u_port0``, and the
       top's own cells read 2.1% and 2.3%.
     - serious
     - M8 and M9, which carry no signals, take 2.0 um straps every 7.2 um on
       each rail, fed from a regular bump array with the macro's own field
       (Tile floorplan, sections Feed points and Sizing). M6 and M7 over the
       partitions are unchanged.
     - the flow's grid analysis of the routed tile (``make tile-drop``) and
       sign-off's ``ir`` check of the tile, recorded in the run record of
       the tile's drop closure
     - passes
   * - B2
     - With the partition's supply pins cut to short shapes at the landings,
       sign-off feeds each shape and reports one node joining them, which
       can read half the drop of the worst landing. The partition's run
       holds every landing at the ideal supply, so both levels can pass
       while the real sum at a cell is above 2.5%.
     - serious
     - ``make own-ir-sum`` takes the top's drop at the worst landing from
       the flow's analysis, in which each partition's current is spread over
       its landings, adds the partition's worst drop, and fails when the top's
       share at a landing is above 1.7% or the sum above 2.5%.
     - ``make own-ir-sum``; ``make own-fail-ir-sum``, which fails on the
       grid with one VDD landing row of ``u_port3`` fed only from the
       strap's ends
     - passes
   * - B3
     - The macro's low drop rests on supply points at its centre. Without
       them its 85.7 mA reaches it through two VDD points per half that end
       9 um north of its south pin rows, about 1.5% at the pin node and 5% at
       the worst segment.
     - serious
     - The macro's points are kept only as its own bump field, stated in the
       feed model and in the integration notes (section Power) as what the
       chip must provide.
     - sign-off's ``ir`` check of the tile and ``make own-ir-sum`` at the
       macro's pins
     - passes
   * - WR-1
     - Classes A and B hold both places at ``LOOKAHEAD`` 2 without credits,
       A holds A1 and A2, and C1 joins with a credit. The rotation removes
       A1 and reads C1, but the read of A1 had already freed its descriptor
       and moved A's read pointer on to A2, so A2 is read first. Had A1
       been alone in its list, A's queued flag fell at its read and A1 is
       lost with its cells and credits.
     - serious
     - At 2 the descriptor is freed when the header is placed, each window
       entry keeps the descriptor index it was read from, and a removal
       puts the message back at the front of its class list: the read
       pointer takes the removed index, the class is marked queued, and the
       removed entry links to the old read pointer, or to the message
       written at the same edge, or becomes the tail. Every term sits under
       the ``LOOKAHEAD == 2`` generate, and the netlist at 5 is proved equal
       to release 1.0's.
     - the Murphi rotation model at 2 (``make model``), and ``make
       model-fails``, in which the model with release 1.0's queue loses a
       message; cases ``removal_join`` and ``removal_read_in_flight``; the
       bench at 2
     - passes
   * - WR-2
     - At ``LOOKAHEAD`` 2 all three .io classes have credits, entries of
       classes 0 and 1 wait out a cache/mem flit, and a message of class 2
       joins. A read of the first kind has no room condition in rule 2, and
       the free-place rule cannot keep a place for three classes in two, so
       the read lands nowhere and the message is lost.
     - serious
     - At 2 a read of the first kind is made only while the window has a
       free place. The rotation read is the one exception, and it replaces
       an entry.
     - the window's assertion that no read of the first kind is made into a
       full window, in every bench run at 2
     - passes
   * - WR-3
     - The plan called an entry blocked when its class lacked credits for
       every image of the message, but the link partner's counter is
       charged one at the header. With a counter of 1 and a three-image
       entry, the decision places the header at the same edge at which the
       rotation removes the entry, and the message is sent twice.
     - serious
     - An entry is blocked when its class's counter is 0 after edge
       ``r-1``, the slot decision's own test, and the class coming in needs
       a non-zero counter. The decision and the rotation never act on one
       entry at one edge.
     - the window's assertion that a removed class is not taken at the
       same edge; case ``credit_to_removed``; the bench at 2, whose
       scoreboard fails on a message sent twice
     - passes
   * - CR-1
     - The tile's database does not change in the ECO, so its final layout
       and its frozen start would be one file, and sign-off's frozen check
       stops on a start that is the final layout itself. The tile's run then
       fails, and its goals of nothing added, moved or rerouted get no
       figure.
     - serious
     - The frozen start of each ECO configuration is the released database,
       built by make, and the final layout is a different file written from
       it. The tile's configuration takes the patched copy's design
       description, so that sign-off compares the partition run that belongs
       to it.
     - the frozen check of release 1.2's tile configuration, which release
       1.2 (commit 4461336) builds. Release 2.0 makes no ECO layout.
     - passes in release 1.2
   * - CR-2
     - The released ``crd_return`` registers only ``due``, the OR of the
       next-state terms. Applying the due test to the registered count and
       age needs eighteen 8-bit comparators ahead of the pick, about 200 to
       330 cells against a goal of 150, and five or six logic levels on the
       path into ``due``, where no start cell may move to repair it.
     - serious
     - ``crd_return`` registers the nine next-state terms as a vector
       (``due_class``) beside ``due``, with the same reset. The pick's
       request is that vector while ``due`` is set, and the holding classes
       otherwise. Release 1.2 made this as an ECO on the routed partition.
       Release 2.0 has it in the RTL, so synthesis builds the registers and
       the flow stitches them like any other.
     - sign-off's equivalence of the partition built from the RTL that
       holds the rule, which now closes the item that release 1.2 left
       undecided; ``make release-eq`` against release 1.2's patched RTL and
       ``make release-eq-fails``; the scan shift simulation, which traces
       the new registers with the rest
     - passes: sign-off's equivalence of the partition at 5 and at 2 in
       the whole runs of release 2.0's layouts, and ``make release-eq``
   * - CR-3
     - The first plan named classes 0 to 9, but classes 3 and 7 are not
       used. The case reader refuses them, the model raises an error and the
       RTL drops them. The plan also claimed that the change saves flits,
       though every count not yet due times out later in a flit of its own.
     - minor
     - The failing case uses the eight classes 0, 1, 2, 4, 5, 6, 8 and 9, and
       the plan claims only that the class that needs its credits goes first.
     - the case ``due_class_first`` in the bench's cases run at 5 and at 2,
       and ``make rule-released-fails``, in which release 1.1's rule fails it
     - passes
   * - CR-4
     - At an idle port with a timeout of 32, classes 0, 1, 2 and 4 receive a
       credit each at edges s to s+3, with the pointer at class 0. Their
       fields are taken at s+41, s+49, s+57 and s+65, so class 4 leaves at
       timeout + 30, against the stated bound of timeout + 24.
     - minor
     - The interface specification gives timeout + 24 edges only for a class
       that alone is due, and timeout + 85 in general, under both rules.
     - the interface specification, section Receive credits, and the
       credits run of the bench
     - passes
   * - CR-5
     - The ECO's directed case exists only in the patched copy, so a bench
       that reads its cases from the project's root fails under the ECO's
       configuration with "cannot open".
     - minor
     - The testbench takes its case folder from a plusarg, which the ECO's
       design description sets to the copy's folder.
     - ``make rule-released-fails`` in CI, which names the case folder with
       the plusarg
     - passes
   * - CR-6
     - Every receive-credit test runs at idle ports, where a flit starts only
       because a return is due, so every field is taken with a due class. A
       patch whose request is the due vector alone passes every planned
       check.
     - minor
     - A bench check with messages flowing and no class due, in which a
       class below the threshold and the timeout comes back in its
       round-robin turn.
     - the bench's check of both arms of the rule in the credits run, and
       ``make rule-request-fails`` in CI, in which a request of the due
       vector alone fails it
     - passes
   * - CR-7
     - An incremental route also moves neighbouring nets and clock trunks,
       so the frozen check's count of rerouted nets is not bounded by the
       patch, and a moved trunk shifts the partition's insertion delay, to
       which the frozen tile's tree is balanced.
     - minor
     - Only the patch's nets are routed, with every other net held, and that
       wiring is spliced into the database. The partition's clock latencies
       in the old and new timing views are compared before the tile is run.
       The plan set the goal for rerouted nets at 100.
     - the frozen figure ``nets_rerouted`` of release 1.2's partition
       configuration and the latency comparison of its timing views, which
       release 1.2 (commit 4461336) builds. Release 2.0 makes no ECO layout.
     - passes in release 1.2: 123 nets rerouted, against a goal of 125 that
       the patch's count set (the plan's 100 is missed), and the latency
       within 4.8 ps

Second base
-----------

Release 2.0 brings the credit-return rule into the RTL and adds spare cells
to both levels (the specification and the floorplan documents). Its plan was
reviewed against the requirements and the released scripts, and rows SB-1 to
SB-6 record what the review found. The results below are those of the
checks at commit abfc7bd on the partition's placed and routed layouts at both
values and on the routed tile at 5, and at commit a5d4c61 on the routed tile
at 2 (runs/release_2_0.rst), all in the main build folder. The release run
of commit ff415f4, from a clean clone, passed every check that the rows
name, at both levels and both values (runs/signoff_release_2_0.rst).

.. list-table::
   :header-rows: 1
   :widths: 7 27 9 27 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - SB-1
     - The chains part of the floorplan check reports every scan flop on no
       chain, and the scan shift simulation stops at one, so the 20 spare
       flops of the partition and the 8 of the tile fail both. Spares that
       exist when the chains are stitched by location are taken into them,
       and a spare whose scan enable is tied low then breaks its chain in
       shift mode.
     - serious
     - Spares are made after scan stitching and the ``scan_en`` tree, and
       every spare is named ``spare_*``. The chains part of the floorplan
       check and the scan shift simulation leave out that prefix and
       nothing else, and the spare check holds the opposite rule for
       unused spares: no spare flop on a chain.
     - the spare check on the placed and routed DEFs of both levels
       (``make port-check-floorplan``, ``own-port-spares``,
       ``own-tile-floorplan``), the scan shift simulation (``make
       own-scan``), and the failing inputs ``make port-check-spares-fails``
       and ``tile-check-spares-fails``
     - partition passes at 5 and 2: 8 chains traced, 20 spare flops left
       out, both failing inputs rejected. Tile at 5 passes: the spare part
       on the routed tile and the scan shift simulation with 8 spare flops
       left out. Tile at 2 passes (commit a5d4c61): the spare part on the
       routed tile and the scan shift simulation, 10 chains, with 8 spare
       flops left out.
   * - SB-2
     - The database refuses to connect or disconnect a pin of a dont_touch
       instance, so spares kept from the moment they are made stop the
       clock tree when it moves a spare flop's clock pin to a leaf net.
       Global connection also skips such instances, so their supply pins
       stay open and the supply check stops placement.
     - serious
     - The spare procedures (flow/lib/spares.tcl) connect supplies and ties
       first, then keep the gates and the tie nets. The flops stay free
       through the clock tree, which takes them as sinks, and
       ``keep_spare_flops`` keeps them before timing repair, which would
       otherwise change or remove them. An ECO lifts the keep on each spare
       that it uses.
     - the layout runs of both levels at both values, and the spare check's
       count of each function on the routed DEFs
     - partition passes at 5 and 2: 220 cells and 20 flops kept, 20 of
       each function on the routed DEF. Tile at 5 passes, 8 of each
       function, once the tile's stages that read a DEF keep the spares
       again: the first run lost the keep in the DEF, and the clock-tree
       stage gave every spare input a tie cell of its own (136 added),
       which the spare part refused. Tile at 2 passes, 8 of each function
       (commit a5d4c61).
   * - SB-3
     - The first budget of a group, two scan flops and ten other cells,
       covers 1.71 um2, so 30 groups take 0.40% of the partition's core.
       The released 54.8% routed means about 53.6% at placement, which the
       spares would raise above the floorplan check's 54%. The next legal
       width, 122.472 um, breaks the die-area goal of 12,920 um2.
     - serious
     - One flop in a group of eleven cells (1.34 um2), and 20 groups in the
       partition (26.8 um2, 0.21% of the core). The outline stays 122.040 x
       105.840 um, and the die-area goal does not change.
     - the floorplan check's utilization at placement, with the spares in
       (53.6% at 5 and 52.4% at 2 in the flow's placement log, and the same
       from the check's own count), and sign-off's die-area goal
     - floorplan check passes at 5 and 2; sign-off's die-area goal passes
       on both partitions (12,917 um2)
   * - SB-4
     - With every spare flop of the tile on ``core_clk``, a fix in the
       AHB-Lite slave that needs a ``fab_clk`` register has to move a spare
       flop to the other tree, which changes the sinks of both trees and
       shifts their insertion delay.
     - minor
     - Two of the tile's eight groups, the ones nearest the slave, have
       their flop on ``fab_clk``.
     - the tile's spare check, which counts 6 spare flops on ``core_clk``
       and 2 on ``fab_clk``
     - passes at 5: the routed tile counts 6 on ``core_clk`` and 2 on
       ``fab_clk``. Passes at 2 alike (commit a5d4c61).
   * - SB-5
     - CI ran the ECO's make targets, which leave the trunk with it. Two of
       them were the only tests that show the case ``due_class_first``
       catching release 1.1's rule and the bench catching a request of the
       due classes alone.
     - minor
     - The ECO's steps leave CI. The two failing inputs stay on the trunk as
       patches in tests/, and CI runs them.
     - the CI steps ``rule-released-fails`` and ``rule-request-fails``
     - passes
   * - SB-6
     - About 220 spare cells in the partition and 88 in the tile serve no
       function until an ECO uses them, against the requirement that every
       cell serves the function.
     - minor
     - Spares are not logic added for size. They serve later fixes of the
       function and are not counted among the synthesized cells.
     - the partition and tile floorplans, sections Spare cells, which give
       their reason and count
     - written

Speed grade at 1.125 GHz
------------------------

Release 2.1 adds a speed grade, the function of ``LOOKAHEAD`` 5 with
``core_clk`` at 888.889 ps (the specification, section Clocking). Its plan
was reviewed against the requirements and the grade's limits, and rows SG-1
to SG-4 record what the review found. The results below are those of the
first full pass of the grade, at commit 52f0091 with the RTL of release 2.0
(runs/fast_grade_first_pass.rst), and of the bench runs at both periods.

.. list-table::
   :header-rows: 1
   :widths: 7 27 9 27 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - SG-1
     - The throttle run paces each port at the link's rate and failed below
       a fixed 29,800 bytes per 1,000 core cycles. At 888.889 ps the link
       itself carries only 28,444, so the run would fail at the grade
       whatever the design did, and a testbench locked so could not be
       mended.
     - serious
     - The bar is the link's bytes per 1,000 core cycles from the core and
       lane periods, less the same 318 bytes (29,800 at 941.176 ps, 28,126
       at 888.889 ps). The testbench is locked after this change, before
       any closure work at the grade.
     - the throttle run in sign-off's bench of every configuration, ``make
       throttle-runs`` at both periods, and ``make throttle-fails``, whose
       slowed port (``+ready_gap=8``) must fail on the bar, all in CI
     - passes: 30,080 at 941.176 ps and 28,416 at 888.889 ps; the slowed
       port carries 28,032 and fails
   * - SG-2
     - The window's count, pointer and read pick are shared between the
       plain window at 5 and the rotation at 2. An RTL change that is exact
       at 5 but changes the rotation's read passes the proof at 5 and
       sign-off's own equivalence at 2, which compares with the changed RTL.
     - serious
     - The partition's netlist is proved equal to the release's RTL,
       rebuilt from the commit that made it, at 5 and at 2, with a changed
       rule refused at each value. Since release 2.4 the reference is commit
       b3e5621 and the refused input that RTL with release 1.1's
       credit-return rule.
     - ``make release-eq`` and ``make release-eq-fails``, in the whole
       sign-off of the base
     - passes on release 2.4's RTL at both values, the changed rule refused
       at both (release 2.4's sign-off run of the base).
   * - SG-3
     - The plan took the macro pins' worst group, an FF hold, as a setup
       slack and named the macro interface a setup lever. A setup push on
       those paths would strip the delay that the hold repair put in
       against the 0 ps earliest change (row R2-5).
     - minor
     - Setup and hold of the macro's pins are given apart, and the macro's
       pins are no setup lever.
     - the macro-pin check at SS and FF on the grade, with every group in
       the run record
     - passes: least SS setup 213.9 ps (``port_en``), least FF hold 38.9 ps
       (``lp1_crd_class``)
   * - SG-4
     - ``tx_valid`` ends at the enable of a station's data clock gate, which
       is clocked ahead of the registers. The partition's output budget
       assumes a register on the mean clock, so a budget derived again at
       888.889 ps would copy the gap.
     - minor
     - The budget document states that the 501 ps window holds only with
       the gate at its registers' level, and budgets the arc against the
       gate's own clock until then. The tile's clock-tree stage reports the
       gate's lead.
     - the clock-tree stage's report and the flat timing of the grade
     - passes: the gates lead by 112.7 to 117.5 ps at SS, the gating check
       meets with +70.5 ps and flat setup with +15.8 ps

Read-only write ECO
-------------------

Release 2.2 refuses writes to ID and STATUS by a metal-only ECO on the
routed tile of each configuration, made with the tile's spare gates (the
interface specification, section Registers). Its plan was reviewed against
the requirements, the tile's RTL, scripts and configuration, and rows ME-1
to ME-5 record what the review found. The results below are those of the
ECO stage on all three tiles and of their sign-off runs with the release
bars (runs/signoff_release_2_2.rst).

.. list-table::
   :header-rows: 1
   :widths: 7 27 9 27 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - ME-1
     - The plan lifted dont_touch on the spares alone and then disconnected
       their inputs from ``spare_NN_low``. The tie nets are kept too, by
       the spare script and again by the tile's setup in every session, so
       the database refuses the disconnect. The integration notes gave the
       same incomplete steps.
     - serious
     - The stage lifts dont_touch on the used groups' tie nets as well,
       makes the edits and sets it again. The integration notes (section
       Spare cells) give these steps.
     - the ECO stage on ``arb_tile``, ``arb_tile_la2`` and
       ``arb_tile_fast``, whose change lists name the tie nets released and
       kept again
     - passes: ``spare_05_low`` and ``spare_07_low`` in each
   * - ME-2
     - The plan changed the slave's RTL, the specification and the bench
       on the trunk and built the ECO's start from an older commit. The
       rule for ECOs keeps the frozen design's RTL and scripts, and the
       bench is locked, so the lock check would fail at every level.
     - serious
     - As in release 1.2, the RTL and bench changes are patches in
       eco/ro_write/ that make applies to a copy. Three ECO configurations
       take their design and synthesis from the copy, and their start is
       the trunk's own ``7_eco``.
     - ``signoff lock``, and the release run of the six trunk levels on
       layouts byte-identical to release 2.1's
     - passes
   * - ME-3
     - The incremental route also moves neighbouring nets and clock trunks
       (row CR-7). The groups nearest the slave lie where the ``core_clk``
       trunk runs to the partitions' clock pins, and [frozen]
       ``clock_tree`` compares only cells, places and sinks, so moved
       trunk wires would pass while insertion shifts, against thin margins.
     - serious
     - The changed nets are routed with every other net held as special
       wiring and spliced in, as in release 1.2. A goal bounds
       nets_rerouted by the change list's nets and the used tie nets. The
       stage compares the clock arrival at the four partitions' clock pins
       and the macro's before and after.
     - the goal on nets_rerouted, and the stage's clock report
     - passes: 23 nets rerouted against a bound of 23 in each
       configuration. The clock pins moved by 0.02 ps at most in the
       derivative and the grade. In the base all five came 1.9 ps later at
       SS and 0.9 ps at FF, alike, through the coupling of a new route to
       the ``core_clk`` port's net, and flat hold stayed at +3.6 ps
   * - ME-4
     - The plan kept every supply layer, which in this tile includes M1 and
       M2 (the followpin rails) and M5 to M9. A kept layer compares every
       net's wires, vias and fill on it, and every spare pin is on M1 and is
       reached over V1 and M2, so every ECO connection changes a kept layer.
     - serious
     - The kept layers are every layer above the ECO's highest (M5): V5 and
       M6 to M9. The grid and drop checks cover the supply.
     - the [frozen] check of the three ECO levels
     - passes
   * - ME-5
     - The plan gave each partition a [frozen] table against release 2.1's
       routed partition. The partition's configuration names that same
       file as its final layout, and sign-off stops when the start is the
       final layout itself (row CR-1), so all three partitions would fail.
     - serious
     - The partitions' configurations stay as in release 2.1. Their DEFs
       are compared with release 2.1's SHA-256 in the release record.
     - the release record's DEF table
     - passes

