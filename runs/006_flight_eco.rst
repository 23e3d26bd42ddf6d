.. ===========================================================================
.. 006_flight_eco.rst : flight revision by ECO and its sign-off
.. ===========================================================================

==========================================
Run 006: flight revision by ECO
==========================================

1 Purpose
=========

The flight revision times hold with 60 ps of uncertainty and holds every
transition to 1.0 ns. It is made by ``flow/eco_flight.tcl`` on the signed-off
routed database of run 005, with no logic change and with every flop, clock
gate, SRAM, clock-tree cell, port and pin held. Its own configuration,
``signoff/dfb_flight.toml`` (level ``dfb-flight``), includes the locked
limits, times the three modes with the flight constraints
(``constraints/flight_*.sdc``) and freezes logic, clock tree, ports, pins,
pin order and outline against the base DEF.

2 Cause and fix
===============

Under the flight constraints the base design missed the transition limit on
8 pins at the slow corner, the worst 1.14 ns on ``u_in.in_orbit[2]``, when
its wires were extracted as sign-off extracts them. The router's own
extraction had read about 20% less capacitance on some SRAM inputs and did
not show all of them, so the ECO extracts the base at ss with maximum RC and
at ff with minimum RC in a separate session first. Hold at the fast corner
fell from +0.134 ns to +0.112 ns with the larger uncertainty, still met.

The ECO repairs slew to 0.9 ns, a 10% margin, and hold to 0.05 ns beyond
the uncertainty, locks every unchanged cell during legalization, and stops
before routing if the cell counts pass their bounds, a cell was removed or
setup at ss is negative. It then routes the changed nets again with antenna
rounds and fill. The ECO's log reads::

  eco: 121 cells added, 23 resized, 4 moved, 0 removed
  eco: 248 nets routed again

3 Results
=========

The whole sign-off of the flight revision (ECO commit bf3c9df, RTL
b9b435a) ended with::

  SIGNOFF PASS dfb-flight: 30 passed; not applicable: rebuilt, levels, faults, record

The figures against the base design under the flight constraints are given
below.

===================================  =====================  ==============
Figure                               Base, flight timing    Flight ECO
===================================  =====================  ==============
Setup WNS, func, ss_100C_1v60        +1.029 ns              +1.022 ns
Hold WNS, func, ff_n40C_1v95         +0.112 ns              +0.117 ns
Hold WNS, func, ss_100C_1v60         +0.485 ns              +0.469 ns
Worst slew, ss_100C_1v60             1.14 ns (8 over 1.0)   0.880 ns
Cells added, resized, moved          none                   121, 23, 4
Hold buffer share of cell area       0.227% (238 cells)     0.324% (349)
===================================  =====================  ==============

Report lines of the flight sign-off::

  hold/func/ff_n40C_1v95 0.11674 ns, u_fft.g_stage[1] bypass_re[0][7] to bypass_re[1][7]
  slew/func/ss_100C_1v60 0 pins over; worst u_coef.u_macro/addr1[3] 0.8801 ns (at most 1)
  frozen logic 0 changes; clock_tree 0 changes; ports, pins, pin_order, outline 0 changes
  drop/VDD 0.26378 % (at most 3)

The worst hold path is one of the FFT's flop-to-flop delay lines, as the
plan foresaw. The hold-buffer share comes from ``make check-hold-share``,
which counts the cells that the hold repair named ``hold<N>`` and that the
synthesized netlist lacks; it fails above 8%, and fails as it must against
a bound of 0.1%. DRC found no marker and LVS no open or short.

4 Reproduction
==============

A fresh clone of the repository at commit 84390f1, with an empty build
folder, ran ``.ci/run`` (9 passed, 0 failed) and then
``make finish gds handoff eco``. Its ``11_finish.def`` and ``flight.def``
equal those signed off here, byte for byte. The two base GDS files are
equal once the dates in their library and structure headers are set
aside.

5 Not checked
=============

The ECO's 0.06 ns and 1.0 ns figures stand in the flight constraints; the
locked limits carry the base figures, which the flight constraints tighten.
SRAM paths and power remain typical-view estimates. About 111 of the 121
added cells are hold buffers that the repair placed at endpoints that
already met hold with margin.
