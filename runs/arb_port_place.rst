Placement of the complete RTL
=============================

This run took the RTL of 22,995 cells (3,150 registers) through synthesis,
floorplan, scan swap, grid and timing-driven placement on the 121.824 x
105.84 um partition, with the channel blockages, the pin spans and the CRC
fix of the other records. It is the run that the first abstract for the top
comes from.

Results
-------

=============================== =============================================
figure                          result
=============================== =============================================
cells after synthesis           22,995 (3,150 registers), 6,114 um2 with SRAMs
cells after placement           26,508, SLVT 5.2%
utilization at placement        53.0% of 12,828 um2 (target 54% routed)
setup WNS, TNS at SS            +38.8 ps, 0 ps
hold WNS at SS                  +41.1 ps
first global route              1,255 gcell edges over capacity, 2,162 tracks
scan                            8 chains of 393 or 394 flops, 3,168 scan_en pins
equivalence with the RTL        equivalent, proved in under 10 s
early sign-off                  SIGNOFF PARTIAL, lock, placement, sdc,
                                constrained and exceptions passed
after the clock tree            WNS +28.0 ps, hold +30.3 ps, 53.3%
=============================== =============================================

Timing is taken at SS with ideal clocks, the scan flops and clock gates in
place, 5% derates on cells and nets and 28 ps of setup uncertainty. The worst
endpoint of each unit (``reports/place.endpoints.rpt``)::

    38.9 u_queue_io             u_queue_io.fetch[10]$_DFFE_PP_/D
    44.9 u_slot_arbiter         u_slot_arbiter.open_cells[29]$_DFFE_PP_/D
    49.4 u_queue_mem            u_queue_mem.free_cell[2]$_SDFF_PP0_/D
    50.4 u_lookahead            u_lookahead.g_channel[0].u_window.rank[4]$_DFF_P_/D
    52.2 u_queue_cache          u_queue_cache.free_cell[2]$_SDFF_PP0_/D
    60.7 u_flit_datapath        u_flit_datapath.tx_data[202]$_DFF_P_/D
    64.8 port:xb_ready          xb_ready
    67.7 u_crd_return           u_crd_return.due$_SDFF_PP0_/D
   179.6 u_ingress              u_ingress.beat_data[186]$_DFF_P_/D

What limits timing
------------------

Logic depth, not wire. The worst path runs from a window's ``valid`` bit to
the ``.io`` queue's descriptor fetch (the choice of the next descriptor read)
through 21 levels, with no net above 13 fF. The slot decision from the window
entries to ``open_cells`` and ``open_cost`` is next, at about 22 levels, most
of them SLVT already. The free-cell search of each queue (``free_cell`` back
into itself) takes 17 levels, and the CRC from ``beat_data`` to ``tx_data``
passes six XOR levels after the beat mux. RTL changes that take levels off the
read choice and the slot decision gain most. ``core_rst_n`` to ``xb_ready``
crosses the partition from the east edge to the north edge with 65 ps to
spare.

The SRAM paths are not among the worst. The read data from the north and south
rows reaches the beat register with 345 ps to spare, and the descriptor read
addresses, the tightest SRAM inputs, reach their SRAM with 125 ps. Hold into
the SRAMs, whose hold time is 50 ps, has 76 ps to spare at SS with ideal
clocks.

Congestion
----------

The first global route is still over capacity in 10% of the die, with a peak
of 136% near (18.2, 0.0) um, where scan pins meet the mouth of the south
``.io`` channel, and columns over the SRAM pin edges in the estimate
(``reports/place_rudy.png``). No gcell edge is short of free tracks, and the
router's summary says that most such dies close, which the detailed route of
a later round has to show.

Checks seen to fail
-------------------

The stops of the flow were each run once on a damaged copy of the placed
database in a scratch session:

- a constraints file with ``scan_inn*`` for ``scan_in*`` gave
  ``ERROR: 2 names in the func constraints match nothing``;
- the same file without the spine output delays gave
  ``Warning: There are 272 unconstrained endpoints`` and stopped;
- an SRAM moved onto its neighbour gave
  ``macro u_queue_io.u_data1.u_macro overlaps u_queue_io.u_data0.u_macro``;
- one cell's VDD pin taken off its net gave
  ``unconnected supply: _23698_/VDD``.

``make port-check-floorplan-fails`` shows the floorplan check rejecting a
crossbar pin on the east edge on every run.

Not checked
-----------

Hold at FF, the shift mode, clock skew on port registers (189 ps of setup
skew after the first tree, from the clock-gated branches), routing, DRC and
IR drop were not checked in this round. The abstract views come from this
placed database with ideal clocks, so their clock-to-output and setup figures
leave out the partition's clock tree.
