.. ===========================================================================
.. 029_release_repeat.rst : release 1.4 repeated at its final commit
.. ===========================================================================

===================================================
Run 029: release 1.4 repeated at its final commit
===================================================

1 Purpose
=========

After run 028 the test command was split into three lanes that run side by
side, and the hash of the SRAM views' script moved from each level's hash
folder to the views' own folder, so that two levels built at once do not
write the shared views twice. Neither change touches a design file, a flow
script or a layout, but both change the Makefile and the test command that
``make signoff`` and CI run. This run is
``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder in a
fresh clone at commit dfe4203, with ``CPUS=0-7`` and 8 threads, as run 028
was at 9fc3c8b.

2 Result
========

The verdicts are given below, each with the release bars
(``"release": true`` in each report), the goals and the record check.

::

  SIGNOFF PASS dfb: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS dfb-90: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS dfb-flight: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS dfb32: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every layout is the same file as in run 028, as their SHA-256 shows.

=============================  ==================  ==================
File                           Run 028             Run 029
=============================  ==================  ==================
A1 DEF                         b21f53d42d2e2586    b21f53d42d2e2586
A1 netlist                     c5b6a47c6f147312    c5b6a47c6f147312
Flight DEF                     9880274462c1ba85    9880274462c1ba85
``dfb32`` DEF                  18ab5f41f0980f84    18ab5f41f0980f84
=============================  ==================  ==================

The sign-off figures equal those of run 028 in every mode and corner. The
main ones are listed below.

==================================  ==========  ==========  ==========  ==========
Figure                              dfb         dfb-90      dfb-flight  dfb32
==================================  ==========  ==========  ==========  ==========
Setup slack at ss (func)            +3.384 ns   +1.407 ns   +3.527 ns   +3.043 ns
Hold slack at ff                    +0.132 ns   +0.132 ns   +0.113 ns   +0.130 ns
Power                               116.53 mW   138.70 mW   116.54 mW   102.57 mW
IR drop, worse rail                 0.2705%     0.3228%     0.2705%     0.2299%
==================================  ==========  ==========  ==========  ==========

The own checks passed for every level, with the figures of run 028: the
floorplan checks (core chains 1055 to 1056, and 826 to 827 for ``dfb32``),
the spare reports (13 used and 635 free, 165.6 um reach; 564 free and
157.0 um for ``dfb32``), ``make equiv`` EQUIVALENT on A1, the flight and
both netlists of ``dfb32``, ``make points-touched`` (9 names proved), scan
shift (8 chains, 2,128 and 1,670 shifts), four-state simulation, clock and
port reports, SRAM slew and largest transition, and the flight hold share
(0.637%). ``make handoff`` wrote the four folders at the clean commit::

  handoff_manifest: build/handoff/dfb/MANIFEST.txt, 34 files, SIGNOFF PASS for dfb, commit dfe4203f051b (clean)
  handoff_manifest: build/handoff/dfb-flight/MANIFEST.txt, 29 files, SIGNOFF PASS for dfb-flight, commit dfe4203f051b (clean)
  handoff_manifest: build/handoff/dfb32/MANIFEST.txt, 25 files, SIGNOFF PASS for dfb32, commit dfe4203f051b (clean)
  handoff_manifest: build/handoff/dfb-90/MANIFEST.txt, 16 files and 8 shared, SIGNOFF PASS for dfb-90, commit dfe4203f051b (clean)

The whole run took 3 h 26 min. The pictures in ``doc/`` stand unchanged,
since the layouts are the same files.

3 Not covered
=============

The SRAM paths, power and IR drop rest on typical views and are
estimates. Metal density is not checked. The equivalence checks hold
``scan_en`` at 0, and the scan paths rest on the scan shift simulation.
