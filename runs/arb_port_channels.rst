Soft blockages in the SRAM channels
===================================

The first global route after placement, on the 118.368 um partition, found
15% of the die over the routing capacity. The congested gcells lay at the
mouths of the 10 um channels between facing SRAMs, where the pins of two
SRAMs meet the band, and the placement density picture showed the channels
filled with logic to the target density::

  overflow: 3340 gcell edges over capacity, 7159 tracks in all
  [WARNING GRT-9012] 15% of the die asks for more than detailed routing can fill, up to 137% near (35.3, 75.2) um. With 1610 tracks over 115% ...

The floorplan now puts a soft placement blockage over every channel, along the
height of the SRAM rows. The global placer keeps logic out of them, and the
legalizer may still use them, so the buffers on the SRAM pins and the hold
buffers to come find room next to the pins. The same RTL and settings gave::

  overflow: 2221 gcell edges over capacity, 4624 tracks in all
  [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill, up to 139% near (6.8, 77.5) um. With 780 tracks over 115% ...

========================================= ============== ==============
figure                                    no blockages   soft blockages
========================================= ============== ==============
gcell edges over capacity                 3,340          2,221
overflow in tracks                        7,159          4,624
tracks over 115%                          1,610          780
share of the die over capacity            15%            11%
placed WNS                                +42.8 ps       +36.0 ps
placed utilization                        53.4%          53.5%
========================================= ============== ==============

The worst gcells were then at the channel mouths of the north row, under the
``.io`` pair, where the pin placer had put 80 crossbar pins above one SRAM
(PPL-0301: ``80 pins stay behind macro u_queue_io.u_data0.u_macro at the TOP
edge``). Those pins reach the band only over the SRAM, on M5, and crowd its
inner edge. The pin placer now leaves out the spans of the north and south
edges where an SRAM stands, on the 121.824 um partition::

  overflow: 1535 gcell edges over capacity, 3056 tracks in all
  overflow: 1255 gcell edges over capacity, 2162 tracks in all

========================================= ============== ==============
figure, 121.824 um partition              pins anywhere  pins off SRAMs
========================================= ============== ==============
gcell edges over capacity                 1,535          1,255
overflow in tracks                        3,056          2,162
tracks over 115%                          886            178
share of the die over capacity            11%            10%
placed WNS                                +82.9 ps       +38.8 ps
========================================= ============== ==============

The fall in WNS is the spread between placements, not the pins: the worst
paths of both runs are deep logic with no wire over 13 fF. Whether the remaining
overflow routes clean is not known until the detailed route, which this round
does not reach. A partial blockage, or a wider channel at the cost of the east
region, are the next steps if it does not.
