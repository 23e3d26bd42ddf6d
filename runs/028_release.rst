.. ===========================================================================
.. 028_release.rst : release 1.4, four levels from an empty build
.. ===========================================================================

===============================================
Run 028: release 1.4, four levels signed off
===============================================

1 Purpose
=========

Release 1.4 adds the derivative ``dfb32`` (run 027) and keeps ``dfb``,
``dfb-90`` and ``dfb-flight`` as released in 1.3. This run is
``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder in a
fresh clone at commit 9fc3c8b, with ``CPUS=0-7`` and 8 threads. It rebuilds
A0 with ``make base``, applies ``eco/metal/saturated.tcl``, signs off the
three released levels with their own checks, redoes the flight ECO, builds
``dfb32`` from its RTL to GDS, signs it off with its own checks, and writes
the four hand-off folders. The commits after 9fc3c8b change documents, run
records and the Makefile rule of the derivative's picture.

2 Result
========

The verdicts are given below, each with the release bars
(``"release": true`` in each report), the goals and the record check.

::

  SIGNOFF PASS dfb: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS dfb-90: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS dfb-flight: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS dfb32: 30 passed; not applicable: frozen, rebuilt, levels, faults

The shared scripts that the derivative generalized leave the released
layouts as they were. ``make base`` gave A0's DEF and GDS equal to
``flow/base.txt``, ``make eco-metal`` gave A1's DEF and netlist with the
SHA-256 of run 025 (b21f53d42d2e2586... and c5b6a47c6f147312...), and the
flight ECO again added 125 cells, resized 44 and moved 9, with a flight
DEF equal to run 025's (SHA-256 9880274462c1ba85...). The layout of
``dfb32`` is the one of run 027 (DEF SHA-256 18ab5f41f0980f84...).

The own checks passed for every level. For the released levels: floorplan
(core chains 1055 to 1056), spare reports (13 used, 635 free, 165.6 um
reach), ``make equiv`` EQUIVALENT, ``make points-touched`` (9 names
proved), scan shift (8 chains, 2,128 shifts), four-state simulation,
clock report and leaf, port reports, SRAM slew and largest transition and
the flight hold share. For ``dfb32``: floorplan, equivalence of its placed
and final netlists (EQUIVALENT), scan shift (8 chains, 1,670 shifts),
four-state simulation, spare report (564 free, 157.0 um reach), clock and
port reports, and SRAM slew (0.400 ns) and largest transition (1.012 ns)
at ss. Its goals passed 3 of 3 and its record check 19 of 19 against the
record of run 027, and its gatesim check, which failed in run 027, passed.

``make handoff`` wrote the four folders, each with its results and a
manifest::

  handoff_manifest: build/handoff/dfb/MANIFEST.txt, 34 files, SIGNOFF PASS for dfb, commit 9fc3c8b28dd8 (clean)
  handoff_manifest: build/handoff/dfb-flight/MANIFEST.txt, 29 files, SIGNOFF PASS for dfb-flight, commit 9fc3c8b28dd8 (clean)
  handoff_manifest: build/handoff/dfb32/MANIFEST.txt, 25 files, SIGNOFF PASS for dfb32, commit 9fc3c8b28dd8 (clean)
  handoff_manifest: build/handoff/dfb-90/MANIFEST.txt, 16 files and 8 shared, SIGNOFF PASS for dfb-90, commit 9fc3c8b28dd8 (clean)

The whole run took 3 h 50 min, of which ``dfb32`` took about 45 minutes
from its synthesis to its own checks. ``doc/layout.png``, ``doc/spares.png`` and
``doc/dfb32_layout.png`` stand unchanged, since the layouts are the same
files.

3 Before and after
==================

Every timing figure of ``dfb``, ``dfb-90`` and ``dfb-flight`` equals that of
run 025, in every mode and corner, since their layouts and netlists are the
same files. Only the workload's activity moved, because the testbench
changed with the derivative, as the next table gives.

==================================  ==================  ==================
Figure                              Release 1.3         Release 1.4
==================================  ==================  ==================
Power, dfb                          116.48 mW           116.53 mW
Power, dfb-90                       138.64 mW           138.70 mW
Power, dfb-flight                   116.49 mW           116.54 mW
IR drop, worse rail, dfb            0.2703%             0.2705%
IR drop, worse rail, dfb-90         0.3225%             0.3228%
==================================  ==================  ==================

The figures of ``dfb32`` are those of run 027.

4 Not covered
=============

The SRAM paths, power and IR drop rest on typical views and are
estimates. Metal density is not checked. The equivalence checks hold
``scan_en`` at 0, and the scan paths rest on the scan shift simulation.
