Outline on the half-step partition
==================================

The partition's first abstract was 121.824 um wide, a whole number of
0.432 um steps. With the platform's M5 tracks 0.012 um from the die's edge,
its mirrored copies then had their north and south pins half a pitch off the
top's tracks, and ``place_macro`` moved each mirrored copy 0.024 um east to
mend that. The partition is now 122.040 um wide (0.432 x 282 + 0.216), which
puts the pins of both the R0 and the MY copies on the tracks at origins on
the 0.432 um grid.

The floorplan now widens each channel and the spine from their nominal
sizes to the least width that puts the next origin on the grid, places every
copy with ``place_macro -exact``, and checks every partition pin against the
top's tracks of its layer. On a 122.040 um preview abstract and on the
delivered one it gave::

  floorplan: partition 122.04 x 105.84 um, channels 8.424 um, spine 110.376 um
  floorplan: die 619.704 x 114.48 um, spine 254.664 to 365.04, strip from 108.54
  floorplan: u_port2 MY at 365.04 2.16
  floorplan: u_port3 MY at 495.504 2.16
  floorplan: every partition pin on the top's tracks

The same script on the old 121.824 um abstract stopped, as it must::

  floorplan: u_port2/core_clk is off the M5 tracks
  Error: floorplan.tcl, 105 floorplan: 700 partition pins are off the top's tracks

================ ================ =================== ==================
abstract         outline (um)     mirrored copies     track check
================ ================ =================== ==================
121.824 um wide  618.192 x 114.48 moved 0.024 um east  (none before)
121.824 um wide  618.192 x 114.48 as asked            fails, 700 pins
122.040 um wide  619.704 x 114.48 as asked            passes
================ ================ =================== ==================

The macro now stands one row (0.27 um) above the south edge. With its lane
pins on the die's edge, the lane nets had no wire at all, and sign-off's
timing failed in ``parasitics`` on all 1,026 of them
(``1026 of 13831 loaded nets have no or partial parasitics: lane_clk,
lane_data[0] ...``). Each lane port now stands on the edge straight below
its pin, and the stub between them passed ``parasitics`` at every corner.
The spine's rows begin one row higher, at 29.43 um.
