First routed partition
======================

This run took the RTL of 22,995 cells through the whole flow to GDS on the
122.040 x 105.84 um partition, with the CRC region, the routability-driven
placement, the wider halo at the band, the clock tree with both corners
repaired, and the routing settings of ``runs/arb_port_congestion.rst``. The
abstract for the top now comes from this routed database.

Route
-----

The global route after the clock tree left 32 gcell edges over by 49 tracks,
and 39 by 58 after the repair on its wires (23 and 155 hold buffers, 107
setup buffers). All lie at the SRAM pin edges of the channel mouths and in
the strip above the north SRAMs, each over on one layer with free tracks on
another. The detailed route ran on M1 to M5 after the fillers were placed,
took 127 s on 6 threads, and ended clean::

  [INFO DRT-9993] 59 violations give way slowly: the die is routed as a hard one from here.
  [INFO DRT-0199]   Number of violations = 0.
  drc: 0 violations after detailed routing

The ASAP7 LEF has no antenna rules, so ``check_antennas`` found nothing to
repair. The GDS was merged by the platform's KLayout stream-out, with the two
register files left empty::

  [WARNING] LEF Cell 'fakeregfile_32x46' ignored. Matches GDS_ALLOW_EMPTY.
  [WARNING] LEF Cell 'fakeregfile_64x64' ignored. Matches GDS_ALLOW_EMPTY.
  [INFO] No orphan cells in the final layout

The floorplan check passes on the placed and the routed DEF. It first
stopped chain 1 after 236 flops, because the repair had buffered a scan
output with ``CKINVDCx20``, which the check did not take for an inverter. It
now follows CKINV cells too, and finds all eight chains whole. The routed
netlist is equivalent to the RTL with ``scan_en`` held at 0.

Results
-------

=============================== ===================== =====================
figure                          flow, extracted       sign-off
=============================== ===================== =====================
die, core                       122.040 x 105.840 um, 12,917 um2, 12,851 um2
                                core 122.04 x 105.30
cells                           28,344, 3,808 um2     28,344, 3,808 um2
utilization at routing          54.5%                 54.5%
setup WNS, SS                   +9.2 ps (both         +24.8 ps, TNS 0
                                corners)
setup WNS, FF                                         +160.8 ps, TNS 0
hold WNS, SS                    +16.8 ps (both        +14.8 ps
                                corners)
hold WNS, FF                                          +15.4 ps
shift mode, setup and hold      not timed             +7,703 ps, +14.8 ps
port registers from the mean    -6.3 ps               9.0 ps (limit 30)
clock skew                      19.0 ps (CTS-0901)    25.4 ps
clock slew at registers         39.6 ps at SS         27.1 ps at TT
                                                      (limit 60)
global route overflow           39 edges, 58 tracks
detailed-route DRC              0                     0 router violations
SLVT share                      6.5% at placement
=============================== ===================== =====================

Sign-off's timing group (``--only timing``) passed all of its eight checks:
parasitics, electrical, slack, corners, exceptions, constrained, clocks and
sdc. Its layout group (``--only layout``) passed placement, grid, macros,
routing and power and failed the drop::

  FAIL  ir           0 of 2 items passed, 307 s
          fail drop/VDD: 3.7564 % (at most 1), 26.3 mV at u_queue_cache.u_record.u_macro (100.52, 97.344)
          fail drop/VSS: 3.6784 % (at most 1), 25.7 mV at u_queue_cache.u_record.u_macro (100.52, 96.576)

The standard cells see at most 6.2 mV (0.9%). The worst points are the
register files' own supply pins: the three descriptor SRAMs at 25 to 26 mV,
which one strap pair crosses, and the data SRAMs at 12 to 19 mV. The power
run gave 135.7 mW, of which 121.0 mW is in the register files, their Liberty
power added to the 2.5 and 1.0 mW a macro of the limits file. The drop is fed
only at the provisional landings every 10.8 um along each strap. A macro grid
of extra M5 straps over the SRAMs was tried in a scratch copy, and pdngen
left those straps cut off from the core grid, which has no layer above M5 to
join them. Finer landings of the top's M6 straps over the SRAM rows, or wider
straps there, are the next steps, together with the top's own landing points.

Not checked
-----------

The whole sign-off, DRC and LVS of the GDS, the bench on the routed netlist
and the shift-mode chains in simulation were not run in this round. The
figures on paths into and out of the register files rest on their typical
view with twice the cell derate and are estimates.
