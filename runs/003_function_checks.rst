.. ===========================================================================
.. 003_function_checks.rst : testbench, coverage and mutants
.. ===========================================================================

=========================================
Run 003: testbench, coverage and mutants
=========================================

1 Purpose
=========

Sign-off's function checks were run on the full RTL (N = 64) with the
eleven runs of ``tb/dfb_tb.sv``: ``signoff run --only lock,design,bench``
and ``--only coverage,mutants``.

2 First result and fix
======================

The first full testbench run failed ``+test=core_reset``. A transfer to a
core address during a core reset completed with ``apb_pslverr`` after three
APB cycles instead of in the first access cycle. A trace showed that the
block took the testbench's ``apb_psel`` at the same rising edge at which the
testbench drove it, because the simulator ran the testbench's assignment
ahead of the block's flops at that edge. The block therefore completed the
transfer before the access phase, and the testbench missed the one-cycle
response. The APB master of the testbench now drives 1 ns after each rising
edge and samples ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` at the
falling edge. The RTL was not changed.

Sign-off's mutant check could not read two assertion blocks written as
asynchronously reset flops. They became plain clocked blocks.

3 Results
=========

The results of the sign-off runs at commit 16935cf are given below.

===========  =======  ==========================================================
Check        Result   Figures
===========  =======  ==========================================================
lock         pass     2 of 2
design       pass     14 of 14
bench        pass     15 of 15: 64 channels, 64 clocks a spectrum, worst
                      latency 30 clocks
coverage     pass     lines 99.34% (1053 of 1060), branches 97.62% (493 of 505)
mutants      pass     90% of 30 over all modules, 85% of 20 in control logic,
                      6 survivors
===========  =======  ==========================================================

The figures line of the bench check was::

  figures: bench_channels=64 bench_spectrum_clocks=64 bench_intend_latency_clocks=30

4 Surviving mutants
===================

Each survivor was read against the RTL. None can be caught by a test of the
ports, for the reasons in the table below.

====  =========================================  =================================================
No.   Mutant                                     Why no test of the ports sees it
====  =========================================  =================================================
13    ``u_hist0`` port-0 select stuck active     The history banks' port 0 only writes. A select
                                                 without a write is a read whose data nothing uses.
15    clock-gate test enable stuck at 1          The gate stays open, which costs power only.
16    ``u_apb.u_ack.stage2`` not reset           It follows ``stage1`` one cycle into any reset,
                                                 and every reset lasts at least 6 APB cycles.
92    ``u_seq.seq_valid`` not reset              It follows the reset state one cycle into the
                                                 reset, while the flops behind it are held reset.
104   FFT tag captured in every cycle but the    The tag changes only at an accepted pulse's
      frame's last                               start, at least 2N cycles after the last frame
                                                 of the previous pulse left the FFT.
108   readout countdown stuck running            It moves the first word of a waiting readout
                                                 within the 96-clock bound, a cycle that the
                                                 specification leaves free.
====  =========================================  =================================================

Mutant 108 could be caught by a test of the exact readout start, which the
specification does not fix. This is listed as a weakness of the
testbench.

The reasons given here for mutants 13 and 108 were found wrong when every
survivor was run again with all output ports logged. Run 010 gives the
corrected reasons. No survivor changes a port.
