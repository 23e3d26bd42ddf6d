.. ===========================================================================
.. 024_release.rst : release 1.3 from an empty build folder
.. ===========================================================================

=============================================
Run 024: release 1.3, revisions A1 and flight
=============================================

1 Purpose
=========

Release 1.3 ships revision A1, the base A0 of release 1.2 with
STATUS.saturated added in metal only, as levels ``dfb`` and ``dfb-90``, and
the flight revision redone by ECO on A1. This run is one
``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder in a
fresh clone at commit 6a5c82a, with ``CPUS=0-7`` and 8 threads. It
rebuilds A0 with ``make base``, applies ``eco/metal/saturated.tcl`` with
``make eco-metal`` and its timing read, compares the masks, runs the
sign-off of each level with the release bars, the goals and the record
check, the project's own checks on each level, and the hand-off.

Two earlier clones of this release stopped in the sign-off of ``dfb`` and
were fixed as run 023 gives: at commit cf69c3b on a met1 spacing fault at a
join of the reset net, which the stage had set aside, and at commit
bf833c8 on an open branch of ``_00822_`` in the extracted wires and on the
excepted endpoints, which the record still held at release 1.2's count.

2 Result
========

The verdicts are given below, each run with the release bars
(``"release": true`` in each report).

::

  SIGNOFF PASS dfb: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS dfb-90: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF FAIL dfb-flight (not signed off): 30 passed; failed: grid; not applicable: rebuilt, levels, faults
  fail pins: 1531032 supply pins are on no net of their kind (global_connect ties cells that were added late): FILLER_0_0/VGND, FILLER_0_0/VNB, FILLER_0_0/VPB, FILLER_0_0/VPWR, FILLER_0_1007/VGND and 1531027 more

``make base`` gave the base's DEF and GDS equal to ``flow/base.txt``. For
``dfb`` the goals (3 of 3) and the record (19 of 19) passed, and so did the
own checks: floorplan (core chains 1055 to 1056 flops), spare report
(13 used, 635 free), equivalence of the changed netlist with the RTL
(EQUIVALENT), ``make points-touched`` (9 names proved, none among 1,210
unproved points), scan shift (8 chains), four-state simulation, clock
report, port report, SRAM slew and the clock leaf. ``dfb-90``'s goals
(3 of 3), record (19 of 19), slew check and port report passed.

The flight ECO on A1 added 125 cells, resized 44 and moved 9. Its sign-off
passed every check but the grid, whose only failing item is the supply
pins. A1's database is written from its DEF by ``flow/eco_metal_db.tcl``,
and a DEF carries no global connection rules, so the ECO's
``global_connect`` after refilling connected nothing. The rules are now
set again in that script (commit d293b92), and the grid check of the
flight layout rebuilt with it passes::

  PASS  grid         7 of 7 items passed, 88 s

``make signoff`` stops at a failing sign-off, so the flight's own checks
and the hand-off of the three levels were not run, and the whole flight
sign-off was not run again on the fixed database.

3 Before and after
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
Largest transition at ss, flight    0.800 ns            not run
Power, dfb / dfb-90 / flight        116.5 / 138.6 /     116.5 / 138.6 /
                                    116.5 mW            116.5 mW
IR drop, worse rail, dfb            0.270%              0.270%
IR drop, worse rail, dfb-90         0.322%              0.323%
Wire length, dfb                    2,042,731 um        2,046,023 um
Flight ECO                          127 added, 43       125 added, 44
                                    resized, 8 moved    resized, 9 moved
Flight hold share                   0.639%              not run
Clock-pin slew at tt                87.8 ps             87.8 ps
==================================  ==================  ==================

Setup of ``dfb`` at ss reads +3.384 ns in all three modes, on one path
under the 11.1 ns bound of the crossings between the two clocks, which
every mode shares. It is the APB read of STATUS bit 5, from
``u_apb.req_addr[7]`` through the STATUS read select ``_00822_``, which the
change loads, and through the change's nand2 and mux2 into
``u_regs.ack_rdata[5]``. The two spares take 2.531 ns of its 7.431 ns. The
figure lies 0.142 ns under release 1.2's func figure and 0.849 ns under
its shift and capture figure. In func mode the 90 MHz grade falls from
its release 1.2 figure of +2.080 ns to +1.407 ns, on the accumulator's sum
limit into the new register ``spare_c06_dff_0`` at 11.111 ns, where six
spares take 1.764 ns of 8.435 ns. Hold is unchanged at ff.

The paths were read from the sign-off reports of run 025
(``build/signoff/<level>/timing/<mode>/ss_100C_1v60/setup.rpt``), whose A1
layout and figures for ``dfb`` and ``dfb-90`` are those of this run. Run 026
and the integration notes (section 7) give each level and mode.

4 Not covered
=============

The equivalence checks hold ``scan_en`` at 0, so the new flop's place on
chain 2 rests on the scan shift simulation. The readout's positive clamp
has no logic, since it cannot be reached. The SRAM figures rest on typical
views, and power and IR drop are estimates. Metal density was not checked.
The stage's antenna check of the patched layout and its connectivity and
contact checks were not seen to fail (run 020). The flight ECO's own
transition margin makes it add about 125 buffers.
