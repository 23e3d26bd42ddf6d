.. ===========================================================================
.. 002_first_placement.rst : placed design at 13.333 ns
.. ===========================================================================

==========================================
Run 002: first placement at 13.333 ns
==========================================

1 Purpose
=========

The full netlist (N = 64) is taken through floorplan, taps, power grid,
scan swap, global placement, chain stitching and detailed placement with
timing repair, with the clock at 13.333 ns from the start. Timing is read
at ss_100C_1v60 with ideal clocks, 5% OCV derates, 0.4 ns setup
uncertainty, scan flops and clock gates in place.

2 Floorplan
===========

The die is 3042.05 um by 1901.28 um (aspect 1.600), with a core of
2998.74 um by 1879.52 um. The two macro rows flank the spine. The
coefficient bank and the three history banks stand in the west, the four
accumulator banks in the east, and the tracking table outboard of the
north-west filter macro. The channels between macros are 60 um or wider
and carry soft blockages.

3 Results
=========

The figures of the placed design (commit 136ecca) are given below.

====================================  ===============
Figure                                Value
====================================  ===============
Standard cells (without taps)         36,354
Scan flops                            7,472
Timing repair buffers and inverters   2,544
Tap cells                             47,410
Utilization (cells, taps, macros)     46%
Global placement overflow             0.099
Setup WNS, ss_100C_1v60               +0.90 ns
Setup TNS                             0.00 ns
====================================  ===============

The worst path runs inside the readout's noise subtraction, from
``u_rd.scaled[0]`` to ``u_rd.difference_low[23]`` (34 cells, 11.55 ns
against 12.45 ns). The next ones are the FFT twiddle partial products and
the filter multipliers. The first placement of an earlier RTL had its worst
path in an FFT adder synthesized as a ripple chain, at +0.28 ns. The FFT
stage was restructured and the slack rose to +0.80 ns and then +0.90 ns.

Before and after the FFT restructuring:

======================  ==========  ==========
Figure                  Before      After
======================  ==========  ==========
Setup WNS               +0.28 ns    +0.90 ns
Worst path              FFT adder   readout
======================  ==========  ==========

4 Checks
========

The placement stage's own checks passed: every SDC object matches, no
endpoint is unconstrained apart from the first stages of the two reset
synchronizers, and every supply pin is on a connected grid. The floorplan
check passed on the placed DEF and failed, as it must, on a copy with one
SRAM turned. ``signoff run --early`` on the placed DEF gave SIGNOFF
PARTIAL with lock, sdc, constrained, exceptions and the tap rule passing.

5 Not checked
=============

Clock tree, hold, routing and parasitics are not part of this run. The
slack is with ideal clocks and placement wire estimates.
