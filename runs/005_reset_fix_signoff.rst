.. ===========================================================================
.. 005_reset_fix_signoff.rst : sign-off after the synchronous-reset fix
.. ===========================================================================

=================================================
Run 005: sign-off after the synchronous-reset fix
=================================================

.. image:: ../doc/layout.png
   :width: 640
   :alt: routed layout of dfb, run 005

1 Cause and fix
===============

The second review's case on the SRAM control pins asks that no reset edge
reach the TABLE or COEF write side between clock edges. In the RTL of run
004 the write-side flops cleared on ``srst_n``, but three groups of flops
that feed them cleared on the asynchronous core reset: the request
synchronizer and the handshake state of ``dfb_regs``, and the west port
registers, whose pulse start and beam and orbit decide the one-cycle TABLE
write hold. An assertion of ``core_rst_n`` just before a rising edge could
therefore move the D input of the TABLE or COEF select flop inside its
setup window. All three groups now clear on ``srst_n`` (commit b9b435a).
The testbench passed all eleven runs from a zero start, three random
starts and all ones before the flow was run again.

2 Results
=========

The whole sign-off of commit b9b435a (flow of dac823f) ended with::

  SIGNOFF PASS dfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures against run 004 are given below.

=================================  ============  ============
Figure                             Run 004       Run 005
=================================  ============  ============
Synthesized cells                  33,748        33,602
Cell area (um2)                    440,982       439,410
Setup WNS, func, ss_100C_1v60      +1.207 ns     +1.029 ns
Hold WNS, func, ff_n40C_1v95       +0.129 ns     +0.134 ns
Hold WNS, func, ss_100C_1v60       +0.488 ns     +0.485 ns
Worst slew, ss_100C_1v60           1.033 ns      0.933 ns
Clock-pin slew, tt_025C_1v80       103 ps        100 ps
Port skew, core_clk, ss            0.182 ns      0.263 ns
IR drop, VDD                       0.265%        0.264%
Power on the workload              113.6 mW      113.0 mW
DRC markers                        0             0
=================================  ============  ============

Report lines of this run::

  setup/func/ss_100C_1v60 1.0287 ns, u_fft.g_stage[2] twiddle cosine to its partial product
  hold/func/ff_n40C_1v95 0.13353 ns, scan_in[3] to u_core_reset.sync_stage2 (SCD)
  slew/func/ss_100C_1v60 0 pins over; worst u_hist0.u_macro/addr0[5] 0.9333 ns
  drop/VDD 0.26378 % (at most 3), 4.75 mV at u_sig0.u_macro

3 Project checks
================

On the final netlist of this run, equivalence with the RTL gave EQUIVALENT
(scan held off), the scan shift simulation passed through all eight chains
(2,128 shifts), the four-state simulation saw no unknown control value up
to 57 us, and the floorplan check passed. The clock report
(``make clock-report``) read these arrivals at the register and SRAM clock
pins at the slow corner::

  clock      sinks      count    min_ns   mean_ns    max_ns   skew_ns
  core_clk   registers   7387     3.521     3.747     3.932     0.411
  core_clk   srams         18     3.575     3.719     3.854     0.280
  apb_pclk   registers     86     0.827     0.835     0.852     0.025

The SRAM clock pins sit within the spread of the registers, 28 ps before
their mean.

4 Not checked
=============

As in run 004: the SRAMs' timing and power are typical-view estimates, and
metal density was not checked.
