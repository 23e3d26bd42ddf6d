.. ===========================================================================
.. 020_eco_metal_stage.rst : metal-only stage keeps base wires, reads timing
.. ===========================================================================

=========================================================
Run 020: metal-only stage with kept wires and timing read
=========================================================

1 Purpose
=========

The metal-only stage of run 018 (``flow/eco_metal.tcl``) rerouted every
changed net whole on met1 to met3, so it refused any net whose base wire
reached met4 or met5. A functional change adds loads to existing nets (a
write strobe, a data bit, an event), and many of those nets use the upper
layers. The stage also read no timing, and its stops on a routing or an
antenna violation had not been seen to fail. This run changes the stage
so that a changed net keeps its base wire where it still serves, adds a
timing read of every changed net to ``make eco-metal``, and adds bad
changes for the stops. The base is ``build/flow/11_finish.def`` and
``build/flow/dfb.gds`` of release 1.2 (run 019).

2 Method
========

Each changed net's base wiring is read statement by statement from the
base DEF, and the shapes read must equal those in the database. The
statements form a graph whose nodes are the points where they meet. A
statement at a pin taken off the net is dropped, and statements are then
dropped while they lead to at most one node that still serves, so a
branch that served a removed pin goes back to the junction that serves
the rest. New pins of the net join it at the node on met1 to met3 of its
kept wire nearest to them. Pruning that would remove a shape above met3
stops the stage and names the net, and so does a kept shape that still
touches a removed pin.

A pin that moves to another net must also be reachable there. The tie
wires of the spare rows run on met1 across the spare inputs to the next
spare, and such a run left 27 of 120 spare inputs of clusters c03, c11
and c20 with no access point for the router when every one of them was
moved. Any met1 within one spacing of a moving li1 pin is therefore
dropped, and a net outside the change that has such a run joins the
change. The parts that this splits are joined again by the router at the
ends of the cut, and a kept pin that loses its contact is routed again.
Nets on a non-default rule (clock nets) are never taken in.

For the route, every other net is held as special wiring, as in run 018,
and a changed net holds its kept shapes the same way. Where a changed net
needs new wire, its kept pins leave it and a block pin on each join node
stands for them, so the router connects only the new pins and the join
nodes and ends on the kept wire of the same net. The router then sees the
kept shapes on the detached pins as shorts, spacing faults and small li1
areas. A violation whose sources are only the net and its own detached
pins and that lies at a kept shape is set aside and printed, and every
other violation stops the stage. A diode that the router adds to cure an
antenna violation stops the stage too, since a metal-only change cannot
add cells. The patched DEF entry of a changed net is the kept base
statements followed by the new ones.

The patched DEF is read back and compared with the base (cells, pins,
outline, supplies and every other net's ends and shapes). Each changed net
must have exactly its kept and new shapes and all its pins in one set of
touching shapes with none apart, and its new shapes may touch no shape or
pin of another net.

``make eco-metal`` then extracts the base and the patched DEF with
``flow/extract.tcl`` (max RC for ss, min RC for ff) and runs
``flow/eco_metal_timing.tcl`` in func and shift mode with the clocks
propagated. For every changed net it prints the wire length, the largest
transition on its pins and the worst setup slack at ss and hold slack at
ff of any path through it, base against change, then the worst of those
and the design's slack.

3 Results
=========

Three changes were run with ``make eco-metal eco-metal-masks``, each in
its own build folder: the rehearsal (``eco/metal/rehearsal.tcl``), a load
on a net routed on met4 (``tests/cases/eco_metal_upper_net.tcl``) and a
spare input under its own tie wire (``tests/cases/eco_metal_spare_input.tcl``).
The stage's figures are given in the next table.

=============================  ==============  ==============  ==============
Figure                         Rehearsal       Upper-layer     Spare input
=============================  ==============  ==============  ==============
Changed nets                   3               2               2
Base shapes kept               96 of 107       125 of 127      104 of 107
Join nodes routed to           1               1               3
Route time                     10.2 s          10.4 s          6.1 s
Violations set aside           2               8               69
Routing violations             0               0               0
=============================  ==============  ==============  ==============

The rehearsal now keeps most of ``net433``, where run 018 rerouted all of
it. Its log gave::

  eco_metal: net net433: new pins join the base wire at met2 (546.710, 711.450), 15.5 um from spare_c20_buf_0/A
  eco_metal: net net433: keeps 20 of 29 base shapes, drops 9, 1 pins kept, 1 new, 1 taken off, 0 joined again
  eco_metal: net spare_c20_lo_0: keeps 76 of 78 base shapes, drops 2, 30 pins kept, 0 new, 1 taken off, 0 joined again
  eco_metal: 3 nets routed in 10.2 s
  eco_metal: 0 routing violations
  eco_metal: patched DEF: net net433 joins its 2 pins in one set of 27 shapes
  eco_metal: patched DEF: new wires touch no other net or pin

The upper-layer change puts the input of ``spare_c03_buf_0`` on
``u_noise1.rd_rdata[2]``, whose base wire has a met4 leg of 24 um and two
M3M4 vias, with the output left open. Run 018's stage refused that net.
Its log gave::

  eco_metal: net u_noise1.rd_rdata\[2\]: new pins join the base wire at met3 (2330.820, 1273.980), 4.5 um from spare_c03_buf_0/A
  eco_metal: net u_noise1.rd_rdata\[2\]: keeps 49 of 49 base shapes, drops 0, 4 pins kept, 1 new, 0 taken off, 0 joined again
  eco_metal: patched DEF: net u_noise1.rd_rdata\[2\] joins its 5 pins in one set of 54 shapes

The spare-input change puts ``spare_c20_nand2_0/A`` on ``net433``. Before
the tie wire was cut there, the router stopped with no access point for
that pin. Its log gave::

  eco_metal: net spare_c20_lo_0: cut part rejoins at met1 (528.310, 713.830)
  eco_metal: net spare_c20_lo_0: cut part rejoins at met1 (526.930, 713.830)
  eco_metal: net spare_c20_lo_0: keeps 75 of 78 base shapes, drops 3, 30 pins kept, 0 new, 1 taken off, 0 joined again
  eco_metal: patched DEF: net spare_c20_lo_0 joins its 30 pins in one set of 82 shapes

Each changed net of the three patched DEFs was also read by the open tool
(``openroad -python``), and every net had all its pins and all its wire
shapes in one set of touching shapes.

The masks that changed are given in the next table (``make
eco-metal-masks``, areas added and removed in um2). li1, via3, met4, via4,
met5 and every base layer are unchanged in all three, and no cell below
the top differs.

=====  ===============  ===============  ===============  ===============
Layer  Run 018          Rehearsal        Upper-layer      Spare input
=====  ===============  ===============  ===============  ===============
mcon   0.116 / 0.087    0.058 / 0.029    unchanged        unchanged
met1   2.135 / 26.628   0.166 / 0.604    0.014 / 0.331    0.441 / 0.108
via    0.337 / 0.112    0.045 / 0.000    0.022 / 0.000    0.067 / 0.000
met2   98.609 / 93.342  2.831 / 1.673    0.141 / 0.000    0.864 / 0.000
via2   0.520 / 0.160    0.160 / 0.080    0.040 / 0.000    0.160 / 0.000
met3   51.507 / 4.153   7.000 / 0.308    1.187 / 0.000    5.620 / 0.000
=====  ===============  ===============  ===============  ===============

The sign-off configuration's ``[frozen]`` layers stay met4, via3, via4 and
met5. li1 is unchanged in the GDS of all three changes, but the frozen
check counts every new contact from li1 to met1 as a change of li1 and
mcon, so neither can be added.

The timing read in func mode is given below for the rehearsal, base then
change. The slack at ``u_hist1.rd_rdata[4]`` went from 4.321 to 4.069 ns,
against 4.320 and 4.073 ns read by hand in run 018, and the design's
figures equal those of the flow's own func report.

::

  eco_metal: timing func   net433               2  843.7 > 839.5  0.561 > 0.588  4.321 > 4.069  7.267 > 7.323
  eco_metal: timing func   spare_c20_lo_0      30  53.4 > 49.2    0.004 > 0.003  - > -          - > -
  eco_metal: timing func: net spare_c20_lo_0 is on no timed path (tied, open or unclocked)
  eco_metal: timing func   net433_buffered      2  - > 32.4       - > 0.055      - > 4.069      - > 7.323
  eco_metal: worst setup 4.069 ns (net433) at ss, hold 7.323 ns (net433) at ff through the changed nets, func mode
  eco_metal: design func mode: setup wns 3.526 ns at ss, hold wns 0.132 ns at ff

For the upper-layer change the read bit gained the buf_8 input, and its
largest transition rose above the flight revision's 1.0 ns limit, which a
real change would have to avoid with a smaller load:

::

  eco_metal: timing func   u_noise1.rd_rdata\[2\]   5  258.4 > 262.4  0.915 > 1.022  5.877 > 5.808  0.333 > 0.355
  eco_metal: timing shift  u_noise1.rd_rdata\[2\]   5  258.4 > 262.4  0.915 > 1.022  42.544 > 42.475  0.333 > 0.355

4 Checks seen to fail
=====================

``make eco-metal-fails`` runs the stage on five bad changes, each of which
must stop with the message given in the next table.

==========================  =============================================  =====================================================
Case                        Change                                         Stop
==========================  =============================================  =====================================================
``eco_metal_moved_spare``   rehearsal, spare moved one site                ``change: 1 of cells differ from the base``
``eco_metal_lost_wire``     rehearsal, wire of ``net432`` dropped          ``routing: 1 of shapes differ from the base``
``eco_metal_upper_prune``   sink of ``net1570`` moved to a spare output    ``pruning removes 6 base shapes above met3``
``eco_metal_antenna``       undriven 1.1 mm net on two spare buf_8 inputs  ``routing: 1 antenna violations, cured by diodes``
``eco_metal_crowded``       forty new nets from cluster c11 to c13         ``routing leaves 79 violations``
==========================  =============================================  =====================================================

The antenna case does not reach the antenna check of the patched layout,
because the router cures the violation with a diode in place of filler
during the route, and the stage stops on that diode. The crowded case
leaves 79 shorts and spacing faults between the new nets and the held
wires around cluster c11.

5 Not covered
=============

The antenna check of the patched layout was not seen to fail, for the
reason in section 4. The stage's own checks of the patched nets (one set
of touching shapes, no contact with another net) and its stops on a
wiring read that differs from the database were not seen to fail either.
The violations set aside rest on the rule in section 2 and are printed
one by one. A kept wire that a removed pin splits in its path is joined
again at the node of each part nearest to that pin, which no case here
covers, and all new pins of a net join it at one node. A design net whose
met1 runs over a moving pin is routed again there, so a change can touch
more nets than it names, and every such net is listed in the log and in
the timing read. The largest transition is taken over both corners,
which is the slow one. Sign-off was not run on any of the three changes,
and capture mode was not timed.
