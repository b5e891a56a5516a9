Static drop of the tile's grid
==============================

Sign-off's drop analysis of the routed tile, with the tile fed at one
1.6 um point on each of 28 VDD and 29 VSS straps, failed at the macro's
pins::

  fail drop/VDD: 44.496 % (at most 1.5), 311 mV at u_lphy (309.888, 6.75)
  fail drop/VSS: 46.018 % (at most 1.5), 322 mV at u_lphy (309.888, 8.03)

The tile's power is 67.6 mW, 61 mW of it the macro's. The analysis takes the
macro's current at the centre of each of its four M6 stripes per net, and
the largest currents ran along those stripes from the nearest strap over the
macro::

  M6,303.8880,15.3900,M6,309.8880,15.3900,2.844e-02

That is 28 mA over 6 um of a 0.544 um stripe (about 4.2 ohms), which alone
drops 119 mV. The VDD strap columns that the macro keeps free of M7 pins lie
6 um and 18 um from its centre, so every stripe has such a stretch.

The flow's own analysis (``analyze_power_grid`` with the macro's 60 mW from
the limits) gave the same figure, and was used to try grids on the
floorplan alone, with the macro the only load:

===================================================== ============ ===========
grid and feed points                                  macro's pins worst tap
===================================================== ============ ===========
M8, M9 1.6 um every 21.6 um, 1.6 um points            44.4%
the same, each bump a 16 um pad of 11 points          39.5%        0.96%
pads on every strap, in both rows                     36.8%
M8, M9 every 10.8 um, a pad on every strap            22.6%        0.15%
M8, M9 2.0 um every 5.4 um, six pads on every strap   11.7%
M8, M9 as built, pads, and pads over the macro        34.0%        0.04%
===================================================== ============ ===========

Drops in this table are at SS (0.63 V), in percent of the supply; sign-off's
below are at TT (0.7 V). Even the densest top
grid, with M8 and M9 at their largest width, leaves about 10%, which is the
macro's own stripes and the M7 straps over it. The top's grid therefore
stays as the architecture gives it, and the feed model was made realistic:
each bump is a 16 um pad, and the macro has bumps of its own over its centre,
which take its current off the spine's straps. Sign-off then read:

======================== ===================== ==================== =============
run                      macro's pins          worst top cell       partitions
======================== ===================== ==================== =============
1.6 um points            44.5% VDD, 46.0% VSS  6.3% VDD             not read
16 um pads               40.7% VDD, 34.6% VSS  2.4% VDD, 1.7% VSS   0.2%
pads and macro bumps     26.9% VDD, 20.3% VSS  1.3% VDD, 1.2% VSS   0.04%
======================== ===================== ==================== =============

The figures have no power for the partitions, whose views carry none, until
the partition's own sign-off run gives it. The drop at the macro's pins can
only meet the budget with other supply pins on the macro, for example
stripes at its centre or strap columns on both sides of it, which is a
question for the PHY team's views.
