.. ===========================================================================
.. 008_flight_eco_minimal.rst : flight ECO limited to what it needs
.. ===========================================================================

==========================================
Run 008: flight ECO limited to its needs
==========================================

1 Purpose
=========

The flight ECO of run 006 added 121 cells, about 111 of them hold buffers,
although the base met the flight hold uncertainty of 60 ps with +0.112 ns at
ff, above the ECO's repair margin of 0.05 ns. Every changed cell is a risk at
tapeout, so the ECO must change only what the flight limits need. This run
finds the cause, fixes it in ``flow/eco_flight.tcl`` and makes the flight
revision again on the base of run 007.

2 Cause and fix
===============

The ECO's own log of run 006 found no hold violation at either corner, and
the hold repair still inserted 111 buffers and resized 15 cells. Once it
runs, the repair pads every end whose hold slack is small but positive,
against coupling and variation, and it does so whatever the margin. The
extraction and the corners were not the cause. The ECO times the base with
the kit's max RC at ss and min RC at ff, as sign-off does, and its worst hold
at ff, +0.112 ns, was sign-off's to within a few picoseconds.

The ECO now measures the worst hold slack at both corners after the slew
repair and runs the hold repair only if an end misses the 0.05 ns margin. Setup
repair runs only if an end misses setup. The slew repair keeps its 10%
margin under the 1.0 ns flight limit. The ECO's log reads::

  eco: base under the flight limits
  corner slow: setup wns 0.908 tns 0.000, hold wns 0.384 tns 0.000 ns
  corner fast: setup wns 5.012 tns 0.000, hold wns 0.117 tns 0.000 ns
  eco: worst hold slack 0.084 ns against a margin of 0.050 ns
  eco: 14 cells added, 13 resized, 0 moved, 0 removed
  eco: 25 nets routed again

Under the flight limits the base of run 007 broke the 1.0 ns transition on 8
pins at ss, the worst 1.21 ns at ``u_rd.partial_0[14]``, and read 0.43 ns at
``u_table.u_macro/addr0[6]`` against the view copy's 0.4 ns. The slew repair
of these nets and their neighbours within its margin made every change.

3 Results
=========

Sign-off of the flight revision was run on the checks that give the
recorded figures (``--only`` with ``--record``, commit 0c0d218). Every one
passed, among them frozen (logic, clock tree, ports, pins, pin order and
outline with 0 changes) and slack::

  hold/func/ff_n40C_1v95 | 0.08299 ns (at least 0), smp_orbit[2] to u_in.in_orbit[2]$_DFF_P_/D
  setup/func/ss_100C_1v60 | 1.2973 ns (at least 0)

The whole sign-off of this flight revision is run 009. The counts are
compared in the next table.

=====================================  =======================  =======================
Figure                                 Run 006                  Run 008
=====================================  =======================  =======================
Base under flight timing, hold at ff   +0.112 ns                +0.117 ns
Cells added                            121, about 111 for hold  14, for slew
Cells resized                          23                       13
Cells moved                            4                        0
Nets routed again                      248                      25
Changed cells, sign-off figure         144                      28
Hold WNS at ff, after the ECO          +0.117 ns, with buffers  +0.083 ns, no buffers
Setup WNS at ss, after the ECO         +1.022 ns                +1.297 ns
Hold cells of the flight revision      349, 0.32% of area       635, 0.60% of area
=====================================  =======================  =======================

The worst hold end without the padding is the input ``smp_orbit[2]``, whose
net the slew repair buffered, at +0.083 ns against the 60 ps uncertainty.
The hold cells of the flight revision are those of its base, whose flow
repairs hold with more margin than run 005 did (run 007).

4 Not checked
=============

The ECO's log counts 27 changed cells and sign-off's frozen check 28. The
difference was not traced. The slew repair's 10% margin changes cells whose
slew lies between 0.9 and 1.0 ns under the flow's extraction. The counts of
this run with a smaller margin were not tried.
