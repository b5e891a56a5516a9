Synthesis size against LOOKAHEAD
================================

The partition was synthesized with the flow's synthesis script at the slow
corner, with every register kept under its RTL name, once for each value of
``LOOKAHEAD`` that fits the window rules, at RTL commit e816e1e plus the
credit-field change. Each run used two threads. The figures are cells of the
synthesized netlist, buffers and ties included, before scan and layout.

========= ====== ============== ===============================
LOOKAHEAD cells  SLVT share     worst slack at synthesis (ps)
========= ====== ============== ===============================
4         22,352 0.3%           -105
5         22,995 0.3%           -98
6         23,627 0.4%           -165
========= ====== ============== ===============================

The planned size is 23,000 cells, so ``LOOKAHEAD`` is set to 5 in the RTL
and in the reference model, and the directed cases' expected flits were
regenerated. Five cases changed, all by fuller slots: at 5 a class alone
holds three window entries, which covers the three edges a taken entry needs
to come back, so one class of header-only messages sends one header a beat.

The slack figures are the synthesis tool's estimate with ideal clocks and
wires by fan-out, before any repair, and say nothing yet about placed
timing. A value of 2 was not tried, because the window needs a place for
each of the three classes of a channel.
