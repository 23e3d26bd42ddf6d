.. ===========================================================================
.. 030_release.rst : release 1.5, crossing mend on new layouts
.. ===========================================================================

================================================
Run 030: release 1.5, new layouts of all levels
================================================

1 Purpose
=========

Release 1.5 mends three faults of the APB request and acknowledge crossing
at resets (review cases N1 to N3) and signs off the flight revision against
its own locked limits (N4). The mends change logic in ``dfb_apb`` and
``dfb_regs``: ``ack_rdata`` leaves the reset, ``u_core_reset`` is cleared by
``apb_presetn`` and synchronizes ``core_rst_n`` itself, and the request
fields load only on the edge that raises ``req``. Revision A1 was A0 with a
change in metal only, which cannot carry a new reset connection and a new
enable, so the RTL is laid out anew by the flow as revision B0, the flight
ECO is made on B0, and ``dfb32`` gets a new layout of the same RTL. No flow
script, constraint figure or limit changed for the layouts.

This run is ``make signoff SIGNOFF_FLAGS=--release`` from an empty build
folder in a fresh clone at commit 040ae9a, with ``CPUS=0-7`` and 8 threads.
Before it, partial runs on the same layouts (``--only`` slack, electrical,
clocks, crossings and the physical checks) passed, and partial runs with
``--record`` wrote the new layouts' figures into ``runs/signoff.csv``,
since a new layout moves them by more than the record check's 2%
(excepted endpoints 2,632 to 2,572, flight ECO cells 169 to 56).

2 Tests of the mends
====================

Each test fails on a copy of the RTL with its fault put back
(``tests/cases/crossing_fault_N.patch``, ``make crossing-faults``) and
passes on the mended RTL. The first lines that each prints on its faulty
copy are given below.

::

  BENCH FAIL core_reset: read of 0x030 met by a core reset (reset 41 ns after the setup phase) completed OKAY with 0x00000000, expected 0x00000040
  BENCH FAIL min_reset: both resets, core_rst_n rising 2 ns after the slave leaves reset, read of 0x000 set up at the first serving edge: no response 6 APB cycles after the first serving edge
  FAIL lost core edge: core access to 0x010 with data 0x0000abcd while the slave is in reset, not the CTRL write
  FAIL lost core edge: NOISE_SCALE0 write performed 2 times

With the bench's stop after 12 errors taken out, fault 1 returned 0 in 56
of 160 OKAY reads of PARAMS, 64 of 80 of a TABLE word and 54 of 160 of
NOISE_SCALE1, and fault 2 left 17 of 81 first transfers of each kind
without a response, with the core released between 2 and 40 ns after the
slave. On the mended RTL the sweeps gave the outcomes below (``dfb``).

==============================  ===================  ====================  ==============
Sweep                           OKAY across reset    OKAY before reset     ``pslverr``
==============================  ===================  ====================  ==============
PARAMS, reset 10 to 200 ns      121                  39                    31
TABLE word 35                   80                   0                     111
NOISE_SCALE1                    121                  39                    31
==============================  ===================  ====================  ==============

In the both-reset sweep each of the four kinds of first transfer was
served 30 times and refused 51 times, and none went without a response.

3 Result
========

The verdicts are given below, each with the release bars
(``"release": true`` in each report), the goals and the record check
against the figures recorded before the run.

::

  SIGNOFF PASS dfb: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS dfb-90: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS dfb-flight: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS dfb32: 30 passed; not applicable: frozen, rebuilt, levels, faults

The flow rebuilt the same files as the partial runs before it: B0's DEF,
the flight DEF and the DEF of ``dfb32`` are byte for byte those of the
working build (SHA-256 of B0's DEF 558495c8f18539ac...). ``frozen`` is not
applicable to ``dfb`` and ``dfb-90``, which are no change of another
layout, and passed for the flight revision against B0.

The main figures are listed below, with those of release 1.4 (run 029, on
revision A1 and the first ``dfb32`` layout).

==================================  ==========  ==========  ==========  ==========
Figure                              dfb         dfb-90      dfb-flight  dfb32
==================================  ==========  ==========  ==========  ==========
Setup slack at ss, 1.4              +3.384 ns   +1.407 ns   +3.527 ns   +3.043 ns
Setup slack at ss, 1.5              +3.318 ns   +1.947 ns   +3.314 ns   +2.809 ns
Hold slack at ff, 1.4               +0.132 ns   +0.132 ns   +0.113 ns   +0.130 ns
Hold slack at ff, 1.5               +0.143 ns   +0.143 ns   +0.123 ns   +0.135 ns
Largest transition at ss, 1.5       0.988 ns    0.988 ns    0.800 ns    1.051 ns
SRAM input transition at ss, 1.5    0.473 ns    0.473 ns    0.419 ns    0.382 ns
Power, 1.4                          116.53 mW   138.70 mW   116.54 mW   102.57 mW
Power, 1.5                          116.69 mW   138.89 mW   116.70 mW   102.60 mW
IR drop, worse rail, 1.5            0.268%      0.320%      0.268%      0.226%
Standard-cell area, 1.5             489,672     489,672     489,830     399,419
==================================  ==========  ==========  ==========  ==========

The setup figure of ``dfb``, of ``dfb-flight`` and of ``dfb-90`` in shift
and capture is the crossing path from ``u_apb.req_addr[8]`` into
``u_regs.status_sticky[5]``, the STATUS write, at 7.080 ns against the
11.1 ns bound less setup time and uncertainty (10.398 ns). In func mode
``dfb-90`` is set by an FFT rotation of stage 1 at 11.111 ns, 0.54 ns
better than A1, whose func figure was set by the metal change's long event
wire. The flight ECO added 26 cells, resized 30 and moved 7 (56 changed,
against 169 on A1), since B0 has no long wires of a metal change to repair
to 0.8 ns. The SRAM input transition rose from 0.437 to 0.473 ns at
``u_table.u_macro/addr0[6]``, within the 0.5 ns limit. Mutants: 28 of 30
and 17 of 20 caught in ``dfb`` (survivors 13, 15, 92, 104 and 107), and 29 of 30 and 17 of 20 in ``dfb32`` (survivors
17, 96, 97 and 99).

The own checks passed for every level: floorplan (core chains 1055 to 1056
flops, 826 to 827 for ``dfb32``), spare reports (612 spares, 51 ties, none
used, 185.0 um reach; 588 spares, 49 ties and 152.9 um for ``dfb32``), ``make equiv`` EQUIVALENT
on the final netlists, scan shift (8 chains, 2,128 shifts for ``dfb``),
four-state simulation, clock and port reports, SRAM slew and largest
transition, and the flight hold share (0.534%). ``make handoff`` wrote the
four folders::

  handoff_manifest: build/handoff/dfb/MANIFEST.txt, 25 files, SIGNOFF PASS for dfb, commit 040ae9a56995 (clean)
  handoff_manifest: build/handoff/dfb-flight/MANIFEST.txt, 29 files, SIGNOFF PASS for dfb-flight, commit 040ae9a56995 (clean)
  handoff_manifest: build/handoff/dfb32/MANIFEST.txt, 25 files, SIGNOFF PASS for dfb32, commit 040ae9a56995 (clean)
  handoff_manifest: build/handoff/dfb-90/MANIFEST.txt, 16 files and 8 shared, SIGNOFF PASS for dfb-90, commit 040ae9a56995 (clean)

The whole run took 4 h 13 min. While it signed off ``dfb-90``, the
flight ECO and the flow of ``dfb32`` were made in the same build folder on
cores 8 to 14, so the run found them current, with the same files as the
working build. The layout picture of the README
(``doc/layout.png``), the spare picture of the integration notes and the
picture of ``dfb32`` were made again from this run's build.

4 After the run
===============

Mutant 96 of the ``dfb32`` draw sends a refusal in the slave's WAIT state
through HOLD, so the slave returns to IDLE one APB cycle late. It changes
the wait states of a transfer set up right after such a refusal while the
slave reads the core as in reset, which interface section 4.3 bounds at 0.
No run issued that transfer. Commit 195b008 adds the case to
``+test=core_reset`` (ten reset offsets, each refusal followed back to back
by a read of CTRL that must be refused with 0 wait states), and
``signoff run signoff/dfb32.toml --only lock,design,bench,mutants`` then
caught 96 (29 of 30 and 18 of 20). The release run was not repeated with
the new case. CI ran the sign-off bench, coverage and mutant checks of
``dfb`` and ``dfb32`` with it.

5 Not covered
=============

The SRAM paths, power and IR drop rest on typical views and are
estimates. Metal density is not checked. The equivalence checks hold
``scan_en`` at 0, and the scan paths rest on the scan shift simulation.
The clock tree of ``dfb`` keeps 80 um sink clusters, and its buffer inputs
reach 335.5 ps at ss, which no limit bounds. The crossing tests leave out
the points listed in the README (section 2).
