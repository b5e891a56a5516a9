Full adders in the CRC trees
============================

On the 118.368 um partition the first placement missed by 107.8 ps, beyond the
-47 ps allowed at this stage. The worst path ran from the beat register
through the CRC into its tail register, through four FAx1 cells used as
three-input XOR gates::

  135.6  135.6 v u_flit_datapath.beat_data[210]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  113.3  249.0 ^ _34706_/Y (INVx1_ASAP7_75t_L)
  120.9  369.9 ^ _40447_/Y (AO32x1_ASAP7_75t_R)
  142.8  550.9 v _41158_/SN (FAx1_ASAP7_75t_R)
  182.3  733.2 v _41159_/SN (FAx1_ASAP7_75t_R)
  130.2  951.1 ^ _41165_/SN (FAx1_ASAP7_75t_R)
                -107.8   slack (VIOLATED)

At SS an FAx1 takes 140 to 180 ps from input to SN, against 50 to 90 ps for an
XOR2 gate. Synthesis took the full adder for the parity trees because it
counts as one cell for three inputs. FAx1 is now barred in synthesis and in
the layout's repairs, and the place stage runs a setup repair after the
timing-driven placement, since the placer's own repair left an INVx1 driving
18 fF at a slew of 280 ps on the next worst path.

================================= ============ ============ ============ ============
run                               WNS (ps)     TNS (ps)     cells        SLVT
================================= ============ ============ ============ ============
FAx1 free, no setup repair        -107.8       -658.2       24,878       5.6%
FAx1 barred, no setup repair      +2.5         0            25,696       5.5%
FAx1 barred, leak price 0.1       -124.0       -1,626.3     25,762       4.4%
the same with setup repair        -24.4        -27.7        25,952       7.4%
FAx1 barred, leak price 0.3,      +42.8        0            25,630       4.3%
setup repair
================================= ============ ============ ============ ============

The RTL changed between some of these runs, so the rows compare settings only
roughly. The spread between the runs without setup repair (from +2.5 to
-124 ps) shows how much the timing-driven placement alone varies here. With the
repair the figures stay inside the -47 ps bound. Hold at SS had 36 to 41 ps to
spare in every run. Hold at FF, the shift mode and the routed figures were not
checked in this round.
