Design review
=============

The plan was read against the requirements for faults that a concrete case
can show, in ordinary operation, at limits and mode changes, and in the
budgets. Rows DR-01 to DR-13 come from the first reading and rows R2-1 to R2-4
from a second one. Each row gives the failing case, the fix that the
specification now contains, and the run that must show the fix at work.

The state is "specified" when the fix is written in the specification and
its run has not yet been made, and "open" when the fix is not yet complete.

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
     - specified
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
     - specified
   * - DR-03
     - A 16-byte header does not fit the 14 bytes of slot 0, and .io bytes
       packed without image boundaries need a 256-bit byte rotator.
     - serious
     - Every message is made of 16-byte images. Slot 0 takes only headers
       marked short and is otherwise empty. .io flits carry whole images.
     - cases (short and full headers, on .io and on cache/mem)
     - specified
   * - DR-04
     - A message whose read just misses the boundary of a flit of the other
       kind reaches the macro after 14 edges, or 22 with ``tx_ready`` low,
       against the bound of 8.
     - serious
     - The bound applies to a message that reaches an idle port. The busy
       case is stated on its own and reported as a separate figure.
     - idle_latency, busy_latency
     - specified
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
     - specified
   * - DR-06
     - A .cache request without partner credits at the head of the queue
       holds the storage of the responses sent past it. The channel runs out
       of credits while the partner waits for a response.
     - serious
     - Per-class lists over the shared storage, with free lists. A message's
       storage and credits are freed as soon as it is sent.
     - credits (one class withheld while another flows), the Murphi message
       model
     - specified
   * - DR-07
     - A grant that arrives within the synchronizer delay of link-up meets
       counters still held at zero and is lost for the whole link session.
     - moderate
     - The counters clear once, on the synchronized link-down edge, and count
       every grant. The macro's minimum link-down time covers the path.
     - credits (grants in the first cycle after link-up)
     - specified
   * - DR-08
     - A ready output from a synchronously reset register stays high for one
       edge after the reset is asserted, and the crossbar counts a beat that
       is dropped. ``tx_valid`` and ``ahb_hreadyout`` behave alike.
     - moderate
     - Every ready and valid output at a port is also forced low directly by
       its domain's reset.
     - resets (resets at random phases in mid-traffic, no beat accepted at
       or after assertion)
     - specified
   * - DR-09
     - The partition's IR analysis is fed along its whole M5 straps, while
       the top counts drop only to its landings. The strap segments between
       landings (about 0.67% at a 10.8 um pitch) fall to neither level.
     - moderate
     - The partition's analysis is fed only at the top's landing points on
       its M5 straps.
     - the partition's sign-off ir check with those sources, and the sum of
       both levels' drop at the worst partition cell
     - specified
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
     - specified
   * - DR-11
     - A 106 um partition width is no whole number of site, M3 or M5
       pitches, so mirrored and unmirrored copies put their north pins on
       different tracks.
     - minor
     - Partitions are 105.84 um square, and every width and origin is a
       multiple of 0.432 um.
     - floorplan check
     - specified
   * - DR-12
     - The port runs at 17/16 of the link rate, so the macro takes 16 flits
       in 17 flit times. A model that throttles one flit in sixteen underruns
       the link.
     - minor
     - One flit time in seventeen, with the macro model driving ``tx_ready``
       from its buffer level.
     - throttle (no link underrun)
     - specified
   * - DR-13
     - The macro sits flush with the south edge inside its halo, which leaves
       no room for a buffer on each ``lane_*`` output.
     - minor
     - The ``lane_*`` data outputs pass straight from the macro and are
       listed, with that reason, as ports that meet only a macro.
     - the top's sign-off electrical and constrained checks
     - specified
   * - R2-1
     - Requests blocked on partner credits use up the shared crossbar
       credits of their channel and lock out the responses of the same
       channel.
     - serious
     - A per-class reserve of header and image credits, with credit returns
       tagged by class.
     - credits (the partner withholds one class until a response of another
       class is delivered), the Murphi message model
     - specified
   * - R2-2
     - The look-ahead window fills with credit-blocked classes and hides the
       class that must progress.
     - serious
     - A class limit of ``LOOKAHEAD-2`` entries, so that every class keeps a
       place for its oldest message, with ``LOOKAHEAD`` from 3 to 6. From 4
       on the limit alone does not keep that place, and the further read rule
       of the specification, section Look-ahead window, is needed.
     - credits (window with credit-blocked classes), the Murphi message model
     - open
   * - R2-3
     - Image credits allow a message for which one SRAM half has no free
       cell, because classes free their cells out of order.
     - serious
     - Image credits are charged rounded up to an even number, so each pair
       reserves one low and one high cell.
     - credits (alternating 5-image messages of a blocked class and 1-image
       messages of a flowing class), the Murphi message model
     - specified
   * - R2-4
     - After a lane reset, the rest of a half-sent message goes out on the new
       link without its header.
     - serious
     - On the link-down edge the remainder is discarded and its credits are
       returned (the interface specification, section Pack rules, rule 10).
     - resets (lane reset in mid-message, the first message on the new link
       starts with its header), the Murphi message model
     - specified
