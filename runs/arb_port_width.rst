Partition width for mirrored copies
===================================

The 121.824 um partition was 282 steps of 0.432 um wide, which puts every
origin and every R0 pin on the top's tracks. The tile also places the
partition MY, and there a pin at x lands at W - x. With the M5 tracks at
0.012 + 0.048 k um, W - x is a track only when W mod 0.048 = 0.024. At
121.824 um (W mod 0.048 = 0) every north and south pin of the MY copies lay
half a pitch, 24 nm, off the top's tracks. M3, with its tracks at
0.009 + 0.036 k, would need W mod 0.036 = 0.018, and no width that is a whole
number of sites meets both rules.

The width is now 122.040 um (0.432 x 282 + 0.216, or 2,260 sites), the height
stays at 105.84 um and the copies' origins stay multiples of 0.432 um. The
pin placer already put the north and south pins on M5 alone. The floorplan
check now holds the width to 0.432 n + 0.216 um, and every north and south
pin to M5, on a track in both copies. The placed database of 121.824 um gave::

  check_floorplan: grid         FAIL die 121.824 x 105.840 um, 2256 sites x 245 grid steps
  check_floorplan:   die width 121.824 um is not 0.432 n + 0.216 um, so the MY copies put their north and south pins off the top's M5 tracks
  check_floorplan:   pin core_clk at x = 60.924 um lands off the M5 tracks in an MY copy
  check_floorplan:   350 north and south pins in all are off the M5 tracks or layer

and the 122.040 um one passes::

  check_floorplan: grid         ok   die 122.040 x 105.840 um, 2260 sites x 245 grid steps
  check_floorplan: pins         ok   297 east, 333 north, 17 south

``make port-check-floorplan-fails`` runs the check on two small cases in
``tests/cases/``: a crossbar pin on the east edge, and a 121.824 um die with
an M3 pin on the north edge and the clock pin at its old place. It must fail
on both, with the messages above.

================================ =============== ===============
figure                           121.824 um      122.040 um
================================ =============== ===============
sites across                     2,256           2,260
W mod 0.048 um                   0               0.024
core                             12,828 um2      12,851 um2
placed utilization               53.0%           52.9%
placed WNS at SS                 +38.8 ps        +46.3 ps
first global route               1,255 edges     1,442 edges
================================ =============== ===============

The placement of the wider partition differs in its random choices, so the
timing and the congestion move more than the 0.2 um explains. The clock pin
is now at x = 61.020 um, the track at the middle of the edge, which lands on
the same point in both copies. The tile's floorplan and the top's crossbar
ports follow from the new width (four copies, 0.864 um in all), which was not
checked here.
