.. ===========================================================================
.. 025_release.rst : release 1.3 signed off on all three levels
.. ===========================================================================

=================================================
Run 025: release 1.3, all three levels signed off
=================================================

1 Purpose
=========

Run 024 left release 1.3 with ``dfb`` and ``dfb-90`` signed off and the
flight sign-off failing its grid check, which commit d293b92 fixed without
a whole sign-off. This run is ``make signoff SIGNOFF_FLAGS=--release`` from
an empty build folder in a fresh clone at commit b4a029b, with
``CPUS=0-7`` and 8 threads. It rebuilds A0 with ``make base``, applies
``eco/metal/saturated.tcl``, runs the sign-off of the three levels with the
release bars, the goals and the record check, the project's own checks of
each level and the hand-off. It also shows the metal-only stage's checks
of a patched layout failing on bad input (section 4).

2 First clone
=============

A fresh clone at commit c8798f2 ran the same command. ``dfb`` and
``dfb-90`` gave SIGNOFF PASS with 31 checks each, and the flight ECO on A1
gave 125 cells added, 44 resized and 9 moved. The flight sign-off failed
its grid check on the pending list alone::

  FAIL  grid         7 of 8 items passed, 210 s
          fail pending/pins: nothing fails under the pending row dfb-flight:grid:pins: remove the row
  SIGNOFF FAIL dfb-flight (not signed off): 30 passed; failed: grid; not applicable: rebuilt, levels, faults

The supply pins that run 024 found on no net are therefore all connected.
Commit b4a029b removes the row, and ``tb/pending`` holds none. In that
clone, the steps of ``make signoff`` after the flight sign-off were run
one by one to see that they pass on the fixed database: hold share
(0.637% of cell area), spare report of the flight layout (13 used,
635 free), SRAM slew and largest transition, the flight port report and
``make handoff``.

3 Result
========

The verdicts are given below, each run with the release bars
(``"release": true`` in each report).

::

  SIGNOFF PASS dfb: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS dfb-90: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS dfb-flight: 31 passed; not applicable: rebuilt, levels, faults

``make base`` gave the base's DEF and GDS equal to ``flow/base.txt``.
Each level's goals and record check passed (``dfb`` 3 of 3 and 19 of 19,
``dfb-90`` 3 of 3 and 19 of 19, ``dfb-flight`` 6 of 6 and 20 of 20). The
flight grid check, which failed in run 024, passes::

  PASS  grid         7 of 7 items passed, 237 s
  PASS  frozen       6 of 6 items passed, 411 s

The flight ECO on A1 added 125 cells, resized 44 and moved 9, with no
antenna diode. The own checks passed for every level: floorplan (core
chains 1055 to 1056 flops), spare report of A1 and of the flight layout
(13 used, 635 free), equivalence of the changed netlist with the RTL
(EQUIVALENT), ``make points-touched`` (9 names proved, none among 1,210
unproved points), scan shift (8 chains, 2,128 shifts), four-state
simulation, clock report, the clock leaf, port reports of the three
levels, SRAM slew and largest transition of the three levels, and the
hold share (0.558% on A1, 0.637% on the flight layout, at most 8%).
``make handoff`` wrote ``build/handoff/dfb/`` with the change folder
(change file, used and touched lists, stage log, timing read, masks and
wire change), ``dfb-90/`` and ``dfb-flight/``, each with its results and
a manifest::

  handoff_manifest: build/handoff/dfb/MANIFEST.txt, 34 files, SIGNOFF PASS for dfb, commit b4a029b48150 (clean)
  handoff_manifest: build/handoff/dfb-flight/MANIFEST.txt, 29 files, SIGNOFF PASS for dfb-flight, commit b4a029b48150 (clean)
  handoff_manifest: build/handoff/dfb-90/MANIFEST.txt, 16 files and 8 shared, SIGNOFF PASS for dfb-90, commit b4a029b48150 (clean)

The whole run took 2 h 40 min. A1's DEF is the same as in run 024, so
``doc/layout.png`` and ``doc/spares.png`` stand unchanged.

4 Checks of the metal-only stage
================================

The stage's checks of a patched layout (no new wire on another net, every
pin of a changed net in one connected set of shapes, no antenna violation)
now form one procedure, which ``flow/eco_metal_check.tcl`` also runs alone
on any DEF against the base (commit 5f88270). On A1's DEF it passes::

  eco_metal: patched DEF: new wires touch no other net or pin
  [INFO ANT-0002] Found 0 net violations.
  eco_metal: patched DEF: 40 changed nets pass

``make eco-metal-check-fails`` runs it on three faulty copies of that DEF,
written by ``scripts/eco_metal_bad_def.py``, and runs the ordering of new
wiring statements on a unit case. Each stops with its own message::

  apart: statement "li1 ( 2085870 1169090 ) L1M1_PR" removed from net saturated_detector
  eco_metal: patched DEF: net saturated_detector falls into 2 parts, pins apart such as spare_c07_mux2_0/X
  contact: segment "met2 ( 162610 1424090 ) ( * 1431740 )" of net _00001_ copied into net _00822_
  eco_metal: patched DEF: 1 new wires touch another net, such as {_00822_ _00001_}
  antenna: 61 diodes taken off 60 nets
  eco_metal: 20 antenna violations on the patched layout
  eco_metal: 1 new wiring statements do not reach the kept wire, such as met2 ( 900000 900000 ) ( * 1200000 )

The stage rebuilt with the procedures moved gives A1's DEF and netlist
equal to those of the old stage (SHA-256 b21f53d42d2e2586... and
c5b6a47c6f147312...), and ``make eco-metal-fails`` stops on all five bad
changes of run 020 as before. CI runs both new targets: ``.ci/run`` with
an empty HOME passed on a fresh clone of commit 5f88270, 18 steps passed
and none failed.

5 Before and after
==================

The figures of release 1.2 (run 019) and of this run are compared in the
next tables. Slack is in ns, from each level's sign-off report.

  ===========  ========  =============  ==========  ==========  =========  =========
  Level        Mode      Corner         Setup 1.2   Setup 1.3   Hold 1.2   Hold 1.3
  ===========  ========  =============  ==========  ==========  =========  =========
  dfb          func      ss_100C_1v60       +3.526      +3.384     +0.475     +0.475
  dfb          func      tt_025C_1v80       +4.556      +4.556     +0.247     +0.248
  dfb          func      ff_n40C_1v95       +4.984      +4.984     +0.132     +0.132
  dfb          shift     ss_100C_1v60       +4.233      +3.384     +0.475     +0.475
  dfb          shift     tt_025C_1v80       +7.887      +7.557     +0.247     +0.248
  dfb          shift     ff_n40C_1v95       +9.167      +8.980     +0.132     +0.132
  dfb          capture   ss_100C_1v60       +4.233      +3.384     +0.475     +0.475
  dfb          capture   tt_025C_1v80       +7.887      +7.557     +0.247     +0.248
  dfb          capture   ff_n40C_1v95       +9.167      +8.980     +0.132     +0.132
  dfb-90       func      ss_100C_1v60       +2.080      +1.407     +0.475     +0.475
  dfb-90       func      tt_025C_1v80       +3.294      +3.293     +0.247     +0.248
  dfb-90       func      ff_n40C_1v95       +3.559      +3.559     +0.132     +0.132
  dfb-90       shift     ss_100C_1v60       +4.233      +3.384     +0.475     +0.475
  dfb-90       shift     tt_025C_1v80       +7.887      +7.557     +0.247     +0.248
  dfb-90       shift     ff_n40C_1v95       +9.167      +8.980     +0.132     +0.132
  dfb-90       capture   ss_100C_1v60       +4.233      +3.384     +0.475     +0.475
  dfb-90       capture   tt_025C_1v80       +7.887      +7.557     +0.247     +0.248
  dfb-90       capture   ff_n40C_1v95       +9.167      +8.980     +0.132     +0.132
  dfb-flight   func      ss_100C_1v60       +3.525      +3.526     +0.496     +0.467
  dfb-flight   func      tt_025C_1v80       +4.556      +4.557     +0.226     +0.227
  dfb-flight   func      ff_n40C_1v95       +4.984      +4.985     +0.113     +0.113
  dfb-flight   shift     ss_100C_1v60       +4.234      +3.773     +0.532     +0.467
  dfb-flight   shift     tt_025C_1v80       +7.888      +7.673     +0.226     +0.227
  dfb-flight   shift     ff_n40C_1v95       +9.172      +9.040     +0.113     +0.113
  dfb-flight   capture   ss_100C_1v60       +4.234      +3.773     +0.532     +0.467
  dfb-flight   capture   tt_025C_1v80       +7.888      +7.673     +0.226     +0.227
  dfb-flight   capture   ff_n40C_1v95       +9.172      +9.040     +0.113     +0.113
  ===========  ========  =============  ==========  ==========  =========  =========

The other figures are compared in the next table.

==================================  ==================  ==================
Figure                              Release 1.2         Release 1.3
==================================  ==================  ==================
Largest transition at ss, dfb       1.046 ns            1.047 ns
SRAM input transition at ss, dfb    0.437 ns            0.437 ns
Largest transition at ss, flight    0.800 ns            0.857 ns
SRAM input at ss, flight            0.437 ns            0.437 ns
Power, dfb / dfb-90 / flight        116.5 / 138.6 /     116.5 / 138.6 /
                                    116.5 mW            116.5 mW
IR drop, worse rail, dfb            0.270%              0.270%
IR drop, worse rail, dfb-90         0.322%              0.323%
Wire length, dfb                    2,042,731 um        2,046,023 um
Flight ECO                          127 added, 43       125 added, 44
                                    resized, 8 moved    resized, 9 moved
Flight hold share                   0.639%              0.637%
Clock-pin slew at tt                87.8 ps             87.8 ps
==================================  ==================  ==================

Setup of ``dfb`` at ss reads +3.384 ns in all three modes, on one path
under the 11.1 ns bound of the crossings between the two clocks, which
every mode shares. It is the APB read of STATUS bit 5, from
``u_apb.req_addr[7]`` through the STATUS read select ``_00822_``, which the
change loads, and through the change's nand2 and mux2 into
``u_regs.ack_rdata[5]``. The two spares take 2.531 ns of its 7.431 ns. The
figure lies 0.142 ns under release 1.2's func figure of +3.526 ns, which
the worst core_clk path of this run, the half-cycle read of ``u_sig1``,
still gives, and 0.849 ns under release 1.2's shift and capture figure. The 90 MHz grade falls from +2.080 to +1.407 ns in func
mode, on the accumulator's sum limit into the new register
``spare_c06_dff_0`` at 11.111 ns, where six spares take 1.764 ns of
8.435 ns. The flight revision keeps its func setup (+3.526 ns, the same
SRAM read) and its hold at ff. Its shift and capture setup falls by
0.461 ns to +3.773 ns on the same crossing bound, because the ECO resized
``_33979_``, the driver of ``_00822_``, and left the INTEGRATIONS term
``_00889_`` and the change's mux2 (1.268 of 7.042 ns) as the worst branch.

The paths were read from this run's sign-off reports
``build/signoff/<level>/timing/<mode>/ss_100C_1v60/setup.rpt`` of
``dfb``, ``dfb-90`` and ``dfb-flight``, with the slacks of each level's
``report.json``, the netlists ``build/eco_metal/dfb.v`` and
``build/eco/flight.v`` for the nets, ``eco/metal/saturated.used`` and
``build/eco_metal/changed_nets.txt``. Run 026 and the integration notes
(section 7) give each level and mode.

6 Not covered
=============

The equivalence checks hold ``scan_en`` at 0, so the new flop's place on
chain 2 rests on the scan shift simulation. The readout's positive clamp
has no logic, since it cannot be reached. The SRAM figures rest on typical
views, and power and IR drop are estimates. Metal density was not checked.
The stage's layout checks were seen to fail on faulty copies of a DEF, not
on a change that the stage routed itself. The flight ECO's own transition
margin makes it add 125 buffers.
