.. ===========================================================================
.. 009_closure.rst : both revisions from an empty build folder
.. ===========================================================================

============================================
Run 009: closure from an empty build folder
============================================

1 Purpose
=========

This run closes the block against the outline of the RTL freeze, with the
SRAM input limit of run 007 and the reduced flight ECO of run 008. A fresh
clone with an empty build folder ran ``make signoff``: synthesis and layout,
the whole sign-off of ``dfb``, the project's own checks, the flight ECO,
the whole sign-off of ``dfb-flight``, its checks, and the hand-off of both
revisions.

2 Attempts
==========

A first clone at commit 971c474 gave SIGNOFF PASS for both levels, and then
stopped in the hand-off::

  handoff_results: build/signoff/dfb/report.json read another build/flow/dfb.gds than the one handed off

Every make that ``make signoff`` starts for its own checks had remade the
views, synthesis and every layout stage after the sign-off run, because the
Makefile marked all targets secondary, which made the views look out of date
to each later make. The layout came out byte for byte the same each time, but
the GDS carries the date of its writing, so the hand-off refused the sign-off
results as those of another file, as it must. Commit c4df32e keeps every
file without that mark and lets the stages hash the view script. A later
make in a fresh build then remakes nothing, which was checked with
``make finish``, ``check-floorplan``, ``clock-report`` and
``check-sram-slew`` in turn.

A second clone at commit c4df32e ran ``make signoff`` from an empty build
folder through synthesis, layout, the sign-off of ``dfb`` and the own checks,
with no stage made twice, and stopped at the ECO::

  make[1]: *** No rule to make target 'build/eco/base_ss.spef', needed by 'build/eco/hash/build/eco/base_ss.spef.sha256'.  Stop.

With no file intermediate, make no longer chained the hash rule to the
pattern rule of the base extraction. Commit cfcfe7e gives that rule its two
targets by name. The clone was brought to cfcfe7e, which changes only this
rule, and the remaining steps of ``make signoff`` ran in the same build:
``make eco``, the sign-off of ``dfb-flight``, ``make check-hold-share``,
``make check-sram-slew-flight`` and ``make handoff``.

3 Results
=========

The second clone ended its two sign-off runs with::

  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS dfb: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS dfb-flight: 31 passed; not applicable: rebuilt, levels, faults

The goals hold the outline (5.7838e+06 um2, at most 5.79e+06), the worst
flag-to-cell latency over all testbench runs (80 clocks, at most 96) and,
for the flight revision, the ECO's size (28 changed cells, at most 1,500,
none moved) and setup at ss (+1.297 ns). The record check compared every
recorded figure with ``runs/signoff.csv``. The project's own checks gave::

  sram slew ss_100C_1v60 func: 521 input pins, 0 constant, worst 0.426 ns at u_table.u_macro/addr0[6] (limit 0.5 ns)
  sram slew ss_100C_1v60 flight_func: 521 input pins, 0 constant, worst 0.426 ns at u_table.u_macro/addr0[6] (limit 0.5 ns)
  pass 635 hold cells, 2688.8 um2 of 449937.8 um2 standard cell area (0.598%, at most 8.0%)

Setup and hold WNS per mode and corner are given in the next table, against
runs 005 and 006.

========  ============  =================  =================  =================  =================
Mode      Corner        dfb, run 005       flight, run 006    dfb, run 009       flight, run 009
========  ============  =================  =================  =================  =================
func      ss_100C_1v60  +1.029 / +0.485    +1.022 / +0.469    +1.297 / +0.403    +1.297 / +0.338
func      tt_025C_1v80  +4.669 / +0.223    +4.669 / +0.226    +4.573 / +0.223    +4.573 / +0.163
func      ff_n40C_1v95  +5.059 / +0.134    +5.059 / +0.117    +5.013 / +0.138    +5.013 / +0.083
shift     ss_100C_1v60  +4.884 / +0.485    +4.882 / +0.469    +5.037 / +0.403    +5.038 / +0.338
shift     tt_025C_1v80  +9.329 / +0.223    +9.328 / +0.226    +9.350 / +0.223    +9.350 / +0.163
shift     ff_n40C_1v95  +10.905 / +0.134   +10.905 / +0.117   +10.944 / +0.138   +10.944 / +0.083
capture   ss_100C_1v60  +4.884 / +0.485    +4.882 / +0.469    +5.037 / +0.403    +5.038 / +0.338
capture   tt_025C_1v80  +9.329 / +0.223    +9.328 / +0.226    +9.350 / +0.223    +9.350 / +0.163
capture   ff_n40C_1v95  +10.905 / +0.134   +10.905 / +0.117   +10.944 / +0.138   +10.944 / +0.083
========  ============  =================  =================  =================  =================

Each entry is setup WNS / hold WNS in ns. The flight revision times hold with
60 ps of uncertainty. The other figures are compared in the next table.

=======================================  =====================  =====================
Figure                                   Runs 005 and 006       Run 009
=======================================  =====================  =====================
Worst SRAM input slew, ss (own check)    0.988 ns               0.426 ns
Worst SRAM input slew, tt (own check)    0.574 ns               0.285 ns
Worst SRAM input slew, ff (own check)    0.400 ns               0.205 ns
Worst slew at ss, dfb (sign-off)         0.933 ns               0.426 ns
Worst slew at ss, flight (sign-off)      0.880 ns               0.426 ns
ECO cells added, resized, moved          121, 23, 4             14, 13, 0
ECO changed cells (sign-off figure)      144                    28
Hold cells, flight revision              349, 0.32%             635, 0.60%
IR drop VDD / VSS, both revisions        0.264% / 0.263%        0.265% / 0.264%
Die area                                 5,783,790 um2          5,783,790 um2
=======================================  =====================  =====================

DRC found no marker and LVS no open or short in either revision. The hand-off
of both revisions was built from the same clone, and its view check and SDC
read-back passed.

4 Not checked
=============

SRAM timing, power and IR drop rest on typical views and are estimates.
Metal density was not checked, since the block carries no metal fill. The
clock-pin slew is 125.8 ps at tt, within 150 ps (run 007).
