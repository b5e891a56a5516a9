Macro views of lphy_quad
========================

The generator wrote the LEF, the three Liberty files and the stub of
``lphy_quad`` from the pin table of the interface specification, section
Macro lphy_quad: 34 pins, 2107 signal bits, 1077 of them on the north edge and
1030 on the south edge. openroad read all five views; the LEF gives a block
of 96 x 24 um with 2109 pins, the two supply pins included.

The generator's own check held the views to the pin table, to each other and
to the kit's SS, TT and FF libraries. It passed on the generated views and was
run once on damaged copies in ``build/arb_tile/views_bad/``: a stub without
``tx2_sof``, a TT setup arc of 270 ps in place of 110 ps, an FF library at
25 C and one M5 pin moved 10 nm off its track. It found all four::

  gen_lphy_views: FAIL: LEF pin tx1_data[7] is off the M5 tracks
  gen_lphy_views: FAIL: lphy_quad_tt.lib: port_en setup_rising is [110.0, 270.0], the data sheet gives [110.0]
  gen_lphy_views: FAIL: lphy_quad_ff.lib: nom_temperature is 25, the kit's FF library has 0
  gen_lphy_views: FAIL: lphy_quad.v lacks port tx2_sof
  gen_lphy_views: views in build/arb_tile/views_bad: 4 faults

On a folder with no views it failed on each missing file. ``make
tile-views-check-fails`` repeats the damage to the stub, the TT Liberty and
the clock pin on every run.

The 160 ps insertion was first tried in a small netlist with a register on
each side of the macro. With ideal clocks the timer applied it at the pin
(``-160.00 macro clock tree delay`` in the setup check of ``tx0_valid``, 605 ps
of slack); with propagated clocks it used the arcs alone, as referred to the
pin (765 ps of slack from a zero-latency pin). The insertion is therefore
written only as the clock tree path of ``clk``, and no arc or constraint adds
it again.

=================== ========= ======================================
item                result    note
=================== ========= ======================================
generated views     pass      0 faults
damaged views       fail      4 faults, as planted
views read          pass      openroad 26Q2, SS, TT and FF
=================== ========= ======================================

Not checked: the macro's views against the PHY team's own, which the project
does not have, and the output slew (20 ps) and pin loads (0.6 fF, 1.2 fF on
the clocks), which the data sheet does not give.
