Tile floorplan
==============

The tile ``arb_tile`` is a strip 554.256 um wide and 114.48 um high, held
between the crossbar on its north edge and the PHY column on its south edge.
It places four copies of the partition ``arb_port`` in two mirrored pairs about
a central spine, which holds the top's own logic and, at its south end, the
logical-PHY macro ``lphy_quad``. The floorplan is built by
``flow/arb_tile/floorplan.tcl`` and the power grid by ``flow/arb_tile/pdn.tcl``.
This page derives their sizes, so that you can check the scripts against it.

Grid
----

Every partition origin is a whole number of 0.432 um, the common pitch of the
placement sites (0.054 um), M3 (0.036 um) and M5 (0.048 um). The partition
is 105.84 um square, which is 245 such steps, so its pins fall on the top's
tracks in both orientations. The rows are 0.27 um high.

The macro's origin is a whole number of 0.192 um, the smallest step that
holds both the M5 (0.048 um) and the M7 (0.064 um) track pitch, so its M5 and
M7 pins lie on the top's tracks.

Widths
------

From west to east:

===================== ========== ==========================================
part                  width (um) reason
===================== ========== ==========================================
west margin           2.16       5 steps of 0.432 um
``u_port0`` (R0)      105.84     the partition
channel               8.208      19 steps; under the 10 um limit on plain
                                 channels
``u_port1`` (R0)      105.84
spine                 110.16     the macro and its 5 um halo (106 um), with
                                 2.08 um on each side
``u_port2`` (MY)      105.84
channel               8.208
``u_port3`` (MY)      105.84
east margin           2.16
total                 554.256
===================== ========== ==========================================

The channels and margins take no cells. The channels carry the wires of the
outer partitions' spine side, which climb from the partition's M4 pins to M6
there before they cross the inner partition, and the scan wires between
neighbouring partitions.

Heights
-------

From south to north:

===================== =========== =========================================
part                  height (um) reason
===================== =========== =========================================
south gap             2.16        8 rows, for the scan wires to the
                                  partitions' south edges
partitions            105.84      392 rows
keep-out              0.54        2 rows, free for access to the
                                  partitions' north pins
north strip           5.4         20 rows, for the port buffers and the
                                  clock trunk
pin margin            0.54        the die edge beyond the core, where the
                                  north pins sit clear of the straps
total                 114.48
===================== =========== =========================================

The core ends 0.54 um below the die's north edge, so that the power straps
stop short of the pins there. The macro is 24 um high and lies flush with the
south edge, with a 5 um halo, so the spine's rows begin 29.16 um up, at the
first row above the halo.

Placement of the blocks
-----------------------

==================== ========= ==================== ==========================
instance             turned    lower left (um)      note
==================== ========= ==================== ==========================
``u_port0``          R0        2.16, 2.16           outer west
``u_port1``          R0        116.208, 2.16        inner west
``u_port2``          MY        332.208, 2.16        inner east, as asked
``u_port3``          MY        446.256, 2.16        outer east, as asked
``u_lphy``           R0        229.056, 0           1193 steps of 0.192 um
==================== ========= ==================== ==========================

The macro's centre lies 0.072 um west of the spine's centre (277.128 um),
because that is the nearest position on its 0.192 um step. Note that
``place_macro`` moves each mirrored partition 0.024 um east of the position
asked, to 332.232 um and 446.280 um, because the ASAP7 M5 tracks start
0.012 um from the origin, so a mirrored pin lands half a track off unless the
copy moves. The floorplan log prints the positions as placed.

The floorplan reads the partition's size from its abstract and lays the
outline from it, with the margins, channels and spine above. The partition's
abstract as built is 121.824 um wide (282 steps of 0.432 um) and 105.84 um
high, which makes the outline 618.192 x 114.48 um:

==================== ========= ==================== ==========================
instance             turned    lower left (um)      note
==================== ========= ==================== ==========================
``u_port0``          R0        2.16, 2.16
``u_port1``          R0        132.192, 2.16
``u_port2``          MY        364.2, 2.16          364.176 asked
``u_port3``          MY        494.232, 2.16        494.208 asked
``u_lphy``           R0        261.12, 0            0.024 um east of the
                                                    spine's centre
==================== ========= ==================== ==========================

The floorplan log prints a note when the partition differs from the plan, and
the positions as placed.

Rows
----

Rows stand only in the spine (from 222.588 um to 331.668 um, 0.54 um clear of
each inner partition, and from 29.16 um up) and in the north strip over the
whole width. The strips beside the macro in the spine's south end would be
under 3 um wide, which gets no tap, so they have no rows. Taps stand every
25 um in each row.

Keep-outs and blockages
-----------------------

- A placement blockage covers the macro and its 5 um halo.
- Routing blockages on M1 to M6 cover the macro, so none of the top's signals
  cross it below M7. They stop 0.456 um short of its north and south edges,
  where the macro's own obstructions already keep its pin bands clear.
- Over a partition only M6 (east-west) and M7 (north-south) are free, because
  the partition's abstract obstructs M1 to M5.
- Signals use M2 to M7. M8 and M9 carry supply only.

Pins
----

================ ====== ============ =============================================
ports            edge   layer        position
================ ====== ============ =============================================
``xbN_*``        north  M5           directly above partition N's ``xb_*`` pin
``core_clk``     north  M5           the spine's centre
``ahb_*``,       north  M5 or M4     the east half of the spine, in one group
``fab_clk``
``core_rst_n``,  north  M5 or M4     the west half of the spine
``fab_rst_n``,
``scan_*``
``lane_*``       south  M5 or M7     on the macro's own pin, with the same shape
================ ====== ============ =============================================

Each ``lane_*`` port lies on the shape of the macro pin that it meets, so the
lane nets need neither wire nor buffer (the design review, DR-13). The
macro's ``link_up`` pins are on M7 on the south edge, in columns that carry
no other M7 pin, and their wires run north over the macro on M7 to the
synchronizers in the spine.

The macro
---------

The macro's flit side is its north edge: each port's ``txN_*``, ``lpN_*``
and ``port_en`` pins take a quarter of the edge, port 0 westmost, so the spine
stations stand just north of their own pins in port order. ``clk`` is at the
centre, between ports 1 and 2. The south edge carries the lane words of each
port under that port's quarter, with ``lane_clk`` and ``lane_rst_n`` at the
centre. Signal pins use every second M5 track and every third M7 track, and
no M7 pin stands within 0.8 um of the eight strap columns, 6 um from the west
edge and every 12 um.

Power grid
----------

The supply is VDD with VSS, and every strap is a pair.

====== =========== ========== ========== ===================================
layer  direction   width (um) pitch (um) where
====== =========== ========== ========== ===================================
M1, M2 east-west   0.018      rows       rails in the spine and the strip
M5     north-south 0.12       10.8       spine and strip; the partitions cut
                                         it, and blockages keep it out of the
                                         channels and margins
M6     east-west   0.288      10.8       the whole tile but the macro; one
                                         pair in the strip
M7     north-south 0.544      10.8       the whole tile but the macro
M7     north-south 0.544      12 (24 a   over the macro, down to its M6
                              pair)      pins
M8     east-west   1.6        21.6       the whole tile
M9     north-south 1.6        21.6       the whole tile; the tile's supply
                                         pins
====== =========== ========== ========== ===================================

The channels and margins take no cells, and their M5 tracks serve the wires
that climb to M6 there, so ``pdn.tcl`` blocks M5 over them, up to the
partitions' north edge, while ``pdngen`` runs, and removes the blockages
afterwards.

The M6 straps land on each partition's M5 supply straps every 10.8 um.
Because the partition's drop analysis is fed only at these landings, the grid
step writes them to ``build/arb_tile/reports/partition_landings.csv`` in each
partition's own coordinates, one row for each via, with its instance,
orientation and net. The vias between M6 and M7 use a cut pitch of
0.078 um and those between M8 and M9 one of 0.114 um, to keep the V6 and V8
spacing rules.

The macro's supply pins are M6 stripes across its whole width: six of the
eight lie in its south third, along the lane edge. The M7 straps over the
macro cross all of them and join the tile's M8 straps.
