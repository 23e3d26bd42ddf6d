.. ===========================================================================
.. 019_release.rst : release 1.2 from an empty build folder
.. ===========================================================================

====================================
Run 019: release 1.2
====================================

1 Purpose
=========

Release 1.2 is the base with spare cells (run 017) and the release 1.1
review's fixes, signed off at all three levels. ``make signoff
SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit cf43097 with an
empty build folder, so that every sign-off run in it applied the release
bars, the goals and the record check, and ended with the hand-off of the
three levels.

The first clone, of commit 694047e, stopped after the sign-off of ``dfb``
(SIGNOFF PASS) at the clock report: the trees reached 7,491 of 7,599 clock
pins, the 108 missing being the spare flops, whose clocks are tied low. The
report now leaves them out and fails if a tree reaches one, which was seen
on a copy of the database with a spare flop's clock joined to a leaf net
(``clock apb_pclk reaches spare pin spare_c00_dff_0/CLK``). The flow did not
change between the two commits, and both builds gave the DEF and GDS that
``flow/base.txt`` records.

2 Verdicts
==========

The three sign-off runs of ``make signoff`` ended with::

  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS dfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS dfb-90: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS dfb-flight: 31 passed; not applicable: rebuilt, levels, faults

Each report records the release bars as applied (``"release": true``) and
no check left out. The goals hold the outline (5.7838e+06 um2, at most
5.79e+06), the worst flag-to-cell latency (80 clocks, at most 96) and, for
the flight revision, its ECO size (170 changed cells, at most 1,500, and 8
moved, at most 500) and setup at ss (+3.525 ns). The flight revision's
frozen check found no change of logic, clock tree, ports, pins, pin order
or outline against the base. ``tb/pending`` holds no row.

3 Own checks
============

The project's own checks in the same ``make signoff`` passed, as follows.

=============================  ===============================================
Check                          Result
=============================  ===============================================
``check-floorplan``            all passed, chains of 1,055 to 1,056 flops,
                               108 spare flops off the chains
``spare-report``               both revisions: 648 spares and 54 ties in 33
                               clusters, every register within 165.6 um of
                               each kind
``equiv``                      final netlist equivalent to the RTL
``scan-sim``                   8 chains, 2,128 shifts
``xcheck``                     no unknown control value up to 57,247 ns
``clock-report``               clock-pin slew 87.8 ps at tt, 139.1 ps at ss,
                               65.8 ps at ff
``check-sram-slew``            SRAM inputs 0.437 ns at ss, largest transition
                               1.046 ns (``-90`` the same, ``-flight`` 0.437
                               and 0.800 ns)
``check-hold-share``           0.558% (base), 0.639% (flight), at most 8%
``port-report``                all three levels
``handoff``                    three folders, SDC read back in each mode,
                               results with the largest transition and the
                               spare inventory, manifests at cf43097 (clean)
=============================  ===============================================

4 Release 1.1 against release 1.2
=================================

Setup and hold WNS per mode and corner are given in the next table, as
release 1.1 (run 015) / release 1.2, in ns.

=======  ============  ===============  ===============  ===============  ===============  ===============  ===============
Mode     Corner        dfb setup        dfb hold         dfb-90 setup     dfb-90 hold      flight setup     flight hold
=======  ============  ===============  ===============  ===============  ===============  ===============  ===============
func     ss_100C_1v60  +3.654 / +3.526  +0.535 / +0.475  +1.432 / +2.080  +0.535 / +0.475  +3.654 / +3.525  +0.516 / +0.532
func     tt_025C_1v80  +4.687 / +4.556  +0.261 / +0.247  +3.576 / +3.445  +0.261 / +0.247  +4.687 / +4.556  +0.225 / +0.226
func     ff_n40C_1v95  +5.084 / +4.984  +0.137 / +0.132  +3.973 / +3.873  +0.137 / +0.132  +5.084 / +4.984  +0.105 / +0.113
shift    ss_100C_1v60  +3.736 / +4.233  +0.535 / +0.475  +3.736 / +4.233  +0.535 / +0.475  +3.736 / +4.234  +0.516 / +0.532
shift    tt_025C_1v80  +7.649 / +7.887  +0.261 / +0.247  +7.649 / +7.887  +0.261 / +0.247  +7.649 / +7.888  +0.225 / +0.226
shift    ff_n40C_1v95  +9.045 / +9.167  +0.137 / +0.132  +9.045 / +9.167  +0.137 / +0.132  +9.045 / +9.172  +0.105 / +0.113
capture  ss_100C_1v60  +3.736 / +4.233  +0.535 / +0.475  +3.736 / +4.233  +0.535 / +0.475  +3.736 / +4.234  +0.516 / +0.532
capture  tt_025C_1v80  +7.649 / +7.887  +0.261 / +0.247  +7.649 / +7.887  +0.261 / +0.247  +7.649 / +7.888  +0.225 / +0.226
capture  ff_n40C_1v95  +9.037 / +9.167  +0.137 / +0.132  +9.037 / +9.167  +0.137 / +0.132  +9.033 / +9.172  +0.105 / +0.113
=======  ============  ===============  ===============  ===============  ===============  ===============  ===============

The other figures are given in the next table.

==================================  ==================  ==================
Figure                              Release 1.1         Release 1.2
==================================  ==================  ==================
Largest transition at ss, dfb       1.296 ns            1.046 ns
Largest transition at ss, flight    0.898 ns            0.800 ns
SRAM input at ss                    0.420 ns            0.437 ns
Clock insertion at ss, mean         4.539 ns            4.661 ns
Clock spread at ss, registers       0.325 ns            0.470 ns
Clock-pin slew at tt                89.0 ps             87.8 ps
Tree buffer inputs at tt, worst     182 ps              197 ps
Placed cells, dfb                   42,375              45,072
Spare and tie cells                 0                   702
Standard-cell area, dfb             462,121 um2         486,373 um2
Utilization                         46.4%               46.8%
Power, dfb / dfb-90 / flight        115.2 / 137.2 /     116.5 / 138.6 /
                                    115.2 mW            116.5 mW
IR drop VDD, dfb / dfb-90           0.268% / 0.320%     0.270% / 0.322%
Flight ECO                          2 added, 11         127 added, 43
                                    resized, 3 moved    resized, 8 moved
Flight hold-cell share              0.61%               0.639%
==================================  ==================  ==================

Setup at 11.111 ns gained 0.65 ns, because the flow now repairs setup to a
1.4 ns margin (run 017), and setup at 13.333 ns lost 0.13 ns on a path of
full-adder chains in the FFT rotations. Hold at ss fell from 0.535 to
0.475 ns and at ff from 0.137 to 0.132 ns. The port groups before and after
are in run 017; the flight revision's worst hold among the ports is
``apb_in`` at +0.130 ns at ff.

The clock spread over all registers at ss rose from 0.325 to 0.470 ns and
the mean insertion from 4.539 to 4.661 ns. The tree builder reported 165 ps
of skew within the core tree (191 ps before) and built it with 927 buffers
(866 before), on the placement that the larger setup repair gave. The
latest sinks are the configuration registers of ``u_regs`` and the
registers of ``u_mix``, ``u_table`` and ``u_coef`` in the west, at up to
4.925 ns, and the earliest those of ``u_seq`` at 4.455 ns. The cause of
the regional spread was not traced further. Hold and the clock check's
port skew pass at every corner.

The flight ECO repairs transitions to 0.8 ns, 20% inside its 1.0 ns, which
added 127 buffers where release 1.1 added 2. Its largest transition is
0.800 ns at ss.

5 Base rebuild
==============

``flow/base.txt`` names commit 694047e with the SHA-256 of its DEF and GDS,
written by ``make base-record`` from a build of that commit. ``make base``
in a fresh clone of commit 416042c exported 694047e, rebuilt it on three
CPUs in 3 min 14 s and found every field equal::

  equal def       e096315573f5bf1f3a55a0165a31b832cdc3aecec677f3b61c39e252bbf2b4ed
  equal gds       a7e2860e1b88b070c777b690ee642cbfb71e12bfc5b59783787a0b9916bf7b6c
  equal tools     a2755ff08d9593b7db449bc4b757299321d98af6a6cf7a41f1ac5167d9f8d8c0
  equal klayout   KLayout_0.30.8
  equal openroad  26Q2
  equal kit       2a5014580e0d2fa0a7764bb918c73bf4c9a5a52520db9e98adf3e35454528ad0
  pass DEF, GDS, tools and kit equal flow/base.txt for commit 694047e6cdc350996cc3ebede435d59ade95a2e3

The build of this run, at cf43097, gave the same two SHA-256 values.
``make base-fails`` in the same clone failed the comparison on a record
with a changed GDS hash, as it must.
