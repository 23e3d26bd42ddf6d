.. ===========================================================================
.. 001_channel_count.rst : first synthesis and the choice of N
.. ===========================================================================

=====================================
Run 001: first synthesis and N
=====================================

1 Purpose
=========

The channel count N is the block's sizing parameter. The plan allows 32 to
64, whichever gives a netlist nearer the estimate of 37,000 cells. The full
RTL was synthesized at the slow corner (ss_100C_1v60) with the flow's SDC,
once for each value, with registers and clock gates kept as sign-off needs
them. Scan is swapped in one for one after the floorplan, so the register
count is the scan flop count.

2 Results
=========

The counts of the two syntheses are given below. Both use commit 136ecca of
the RTL, the second with ``N = 32`` set in a copy of ``rtl/dfb_pkg.sv``.

=====  ========  ==========  ==================  =====================
N      Cells     Registers   Area (um2)          Estimated setup slack
=====  ========  ==========  ==================  =====================
64     33,833    7,472       2,454,826           +0.21 ns
32     28,517    5,879       2,393,491           +0.09 ns
=====  ========  ==========  ==================  =====================

The cell counts include the nine SRAM macros and 11 clock gates. The area
includes the macros (2,091,717 um2). The synthesis report lines were::

  N = 64: 33833 cells, 7472 of them registers, area 2454826.1; the clock of
          13.33 ns is met with 0.21 ns to spare
  N = 32: 28517 cells, 5879 of them registers, area 2393491.0; the clock of
          13.33 ns is met with 0.09 ns to spare

3 Decision
==========

N = 64 is 3,167 cells from the estimate and N = 32 is 8,483 cells from it,
so N stays at 64. The placed design adds port buffers and repair buffers,
which bring it to about 36,400 standard cells (run 002). Nothing was padded
or cut to reach the size.

4 Not checked
=============

The N = 32 netlist was not placed. Its FFT latency and readout timing were
simulated only in the unit benches.
