Credit-return ECO (release 1.2)
===============================

Release 1.2 changes how the partition picks the class of a credit-return
field, and makes the change as a functional ECO on release 1.1's routed
databases at ``LOOKAHEAD`` 5. The released RTL and flow scripts are kept as
they are, so make still rebuilds the released databases, and the ECO is a
scripted stage on those databases. The derivative at ``LOOKAHEAD`` 2 does not
take the ECO in this release.

The rule
--------

Under the released rule, the class of every credit-return field is picked
round robin over all classes that hold credits. A class that reaches
``cfg_crd_threshold`` therefore waits behind every other class that holds
one. With the ECO, the field's class is picked round robin over the due
classes only while any class's return is due, and over the classes that hold
credits otherwise. The pointer, the clear of the returned class and the
timing of the field do not change. The interface specification (Pack rules,
rule 9, and section Receive credits) gives both rules and their bounds.

The released ``crd_return`` judges the return due from the next state and
registers only the OR of the nine per-class terms as ``due``. The ECO
registers the nine terms as the vector ``due_class`` beside ``due``, with the
same reset, and the pick's request becomes ``due_class`` while ``due`` is set
and the holding classes otherwise. The OR of the vector is ``due``, so the
rule is exact to the edge, and the change adds one mux level ahead of the
pick.

Sources
-------

The ECO's changes to the RTL, the reference model, the directed cases and
the testbench are patches in ``eco/crd_due/``. You make the patched copy
with::

    make eco-crd-due-src

It copies the RTL, testbench, model and tests into
``build/crd_due/src``, applies every patch with no fuzz or offset, and writes
the copy's design descriptions with their paths in the copy. A patch that no
longer applies exactly stops the copy (``make eco-crd-due-src-fails`` shows
this on a stale patch). The copy's bench reads its directed cases from the
copy's own folder, which its design description passes as a plusarg.

The ECO stage on the partition
------------------------------

The stage starts from the partition's released routed database at
``LOOKAHEAD`` 5 (``build/arb_port/6_route``), which make rebuilds from
release 1.1's files, and writes the final layout to a file of its own
(``build/crd_due/arb_port/7_eco``). You run every step with::

    make eco-crd-due

Each step reruns only when the content of its inputs changes.

1. The patched copy is synthesized with the released script and settings.
   This netlist is the reference of sign-off's equivalence check, and it
   names the new registers (``u_crd_return.due_class[n]``), which the ECO's
   registers take.
2. The nine per-class terms and the pick's request pins are found by
   function in the routed netlist. Candidates come from random simulation
   of the cone of ``due``'s D input, and a SAT proof decides each one. The
   search writes its findings to ``build/crd_due/arb_port/terms/terms.rpt``.
3. The layout is edited. The new cells are added and connected, every start
   cell is locked, and the new cells are placed only in free sites. The new
   registers are clocked from the nearest leaf of the existing tree and
   linked into the scan chain after ``due``.
4. Only the patch's nets are routed. In a session of its own, every other
   net is turned into special wiring, shape for shape, so that the router
   keeps it, and the patch's wiring is then spliced into the edited
   database. An incremental route would also move neighbouring nets and
   clock trunks.
5. The layout is filled again and extracted, and its GDS, abstract and
   timing views (one corner in each session) are written.
6. The scan shift simulation must trace the nine new registers, and the
   clock latencies in the old and new timing views must agree within 5 ps.
   The tile's tree is balanced to the released latency, and 5 ps is under
   half of the tile's worst flat hold slack at FF in release 1.1 (12.5 ps).

What the search found
---------------------

``due``'s D input is the OR of the nine next-state terms, and the search
proves that before it looks further. For seven classes the term exists as a
net. For classes 7 and 8 synthesis merged the term into ``due``'s OR gate,
so each is rebuilt as one new gate from the ``holds_next`` net and the
pieces of the comparison that are there.

========= ========================== ============================ =============
class     next-state term            holds gate of the pick       request gate
========= ========================== ============================ =============
0         exists (``net5130``)       ``_26479_``                  AO32
1         exists (``_23740_``)       ``_26483_``                  AO32
2         exists (``_23766_``)       ``_26474_``                  AO32
3         exists (``_23698_``)       ``_26378_``                  AO32
4         exists (``_23719_``)       ``_26463_``                  AO32
5         exists (``_23676_``)       ``_26469_``                  AO32
6         exists (``_23672_``)       ``_26494_``                  AO32
7         merged, rebuilt (AND3)     ``remap4933``                AO32
8         merged, rebuilt (OA211)    ``remap4937``                AO22
========= ========================== ============================ =============

The pick reads each class's holding flag through 3 to 6 pins, 40 in all,
some of them on partial nets of the flag. A mux ahead of those pins costs
about 45 ps, and the released slack at the pins that take the inverted flag
is 30 to 67 ps at SS. On those pins the mux is therefore folded into a new
gate on the inputs of the holds gate itself, which computes
``(a & b & c') | (~due_class & due)``, where ``c'`` is the earliest of the
gate's inputs gated with ``~due``. The holds gate keeps its other loads. The
pins that take the true flag have 82 to 173 ps of slack and keep a plain mux.
``~due`` comes from one buffer beside ``due``, because its output alone was
too weak for the 40 pins.

Before any layout change, the search rebuilds the routed netlist with the
patch as it will be made and proves it equal to the resynthesized netlist at
the 215 endpoints behind the moved pins and the new registers.

Goals
-----

The goals are set from the search's count before the layout edit runs.

================= ======= ============================================
figure            goal    reason
================= ======= ============================================
cells added       150     the plan's figure; the patch needs 49
cells moved       0       every start cell is locked
nets rerouted     125     set from the count, as given below
================= ======= ============================================

The plan's figure of 100 rerouted nets does not hold for this patch. The
patch changes the pins of 106 nets: 49 new ones, 48 start nets that its
cells read and 9 that give up pick pins. The folding alone reads 26 inputs
of the holds gates and adds 9 gated inputs. The layout edit joins three
clock leaves, three scan-enable leaves and the chain net, and the router
releases 11 start nets whose M1 or M2 wires cross a new register and 5 that
run within 0.1 um of a pin-access conflict between two patch nets. A first
patch with plain muxes rerouted 97 nets, but missed setup by 22.5 ps at SS
(runs/eco_credit_return.rst).

Sign-off
--------

Each level of the ECO has a configuration of its own, which includes the
level's locked limits and has a frozen table.

====================== ============================== ============================
                       ``arb_port_crd_due``           ``arb_tile_crd_due``
====================== ============================== ============================
design description     the patched copy's partition   the patched copy's tile
final layout           ``build/crd_due/arb_port``     ``build/crd_due/arb_tile``
frozen start           release 1.1's routed partition release 1.1's routed tile
kept                   ports, pins, pin order,        everything
                       outline, placement
goals                  as in section Goals            nothing added, moved or
                                                      rerouted
equivalence reference  the patched RTL, resynthesized the tile's released netlist
====================== ============================== ============================

The frozen start of each level is an ``.odb`` that OpenROAD writes from the
released level's DEF (``make eco-crd-due-start``, ``make
eco-crd-due-tile``). Sign-off reads the start with OpenROAD, which refuses
the router's own database because its schema is newer. The tile's final
layout is the released database written again to a file of its own, so
that the frozen check compares two files. The tile's configuration takes
the patched copy's design description and the partition's ECO run, which
its check of the levels reads.

``make signoff`` runs both configurations after the released levels, and
then the ECO's own checks: the proof of the ECO's netlist against the
patched RTL, the failing inputs of the term search, the patch plan, the scan
and latency checks and the abstract's pin order, and every project check on
the patched tile.

Sign-off's equivalence check leaves the partition's CRC registers undecided
against the resynthesized RTL, because synthesis built the CRC's parity
trees anew once the credit-return field arrived later. This stands in
signoff/pending as a fault of the command, with eqcheck's proof
(``make eco-crd-due-eqcheck``) in its place, and the tile's check of the
levels is open for that reason alone.
