Partition width from the utilization target
===========================================

The first synthesis of the complete RTL gave 21,536 cells (2,996 registers)
and 5,917 um2 with the SRAMs. Placed on the architecture's square of
105.84 um and taken through the clock tree, the partition filled 59.1% of the
core, against the target of 54% on the routed database::

  utilization: 58.6% of a 11202.1 um2 core (cells 3379.8, taps 74.4, SRAMs 3115.4 um2, 24966 cells), target 54%
  utilization: 59.1% of a 11202.1 um2 core (cells 3428.0, taps 74.4, SRAMs 3115.4 um2, 24867 cells), target 54%

The square had been set from the estimate of 23,000 cells before scan. The
swap to scan flops adds 0.073 um2 a flop (about 230 um2), and the port
buffers, the ties of the write masks and the repairs another 360 um2.

The height stays at 392 rows, since the PHY column fixes the tile's height, so
the width is set from the target. A first width of 118.152 um is 273.5 steps
of 0.432 um, and the floorplan check stopped it::

  check_floorplan: grid         FAIL die 118.152 x 105.840 um, 274 x 245 grid steps
  check_floorplan:   die 118.152 x 105.840 um is off the 0.432 um grid

The partition then ran at 118.368 um until the RTL grew to 22,995 cells and
3,150 registers, and the first and last rows were taken out of the core to
keep rails off the die edge. At that size the check failed again, now on the
target::

  check_floorplan: utilization  FAIL 54.5% of a 12464 um2 core (cells 3606 um2, taps 76 um2, SRAMs 3115 um2), target 54% routed

The width is now derived in the floorplan document with 4% of cell area kept
for the tree, hold repair and routing, which gives 121.824 um (282 steps).

=========================== =============== =============== ===============
figure                      105.84 square   118.368 wide    121.824 wide
=========================== =============== =============== ===============
synthesized cells           21,536          22,995          22,995
core                        11,202 um2      12,464 um2      12,828 um2
placed utilization          58.6%           54.5%           52.9%
utilization after the tree  59.1%           not run         53.1%
placed WNS                  +22.9 ps        +45.5 ps        +82.9 ps
=========================== =============== =============== ===============

The WNS figures come from different RTL and settings (the CRC fix of
``runs/arb_port_crc_adders.rst`` and the channel blockages of
``runs/arb_port_channels.rst`` came in between) and say little of the width.

The wider partition lengthens the tile by 4 x 15.984 = 63.9 um. The top's
floorplan still has to take that. The utilization on a routed database is not
measured yet, since the flow stops after the clock tree in this round, with
hold repaired at SS only.
