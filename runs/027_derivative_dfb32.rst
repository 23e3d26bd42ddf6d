.. ===========================================================================
.. 027_derivative_dfb32.rst : derivative dfb32 from RTL to sign-off
.. ===========================================================================

====================================================
Run 027: derivative dfb32 from its RTL to sign-off
====================================================

1 Purpose
=========

``dfb32`` is the block at N = 32 under its own top module, with nine 256x32
macros and an outline of its own (specification, section 17). This run
makes N a parameter of ``dfb``, builds the derivative from its first
synthesis to GDS in its own build folder (``make LEVEL=dfb32 gds``), and
signs it off. The released levels must not move: ``dfb`` at N = 64 keeps its
netlist and register names.

2 RTL and testbench
===================

N is a parameter of ``dfb`` (default 64) that every unit receives, and the
package no longer holds it. The banks are addressed by
{beam[2:0], bin[LOG2N - 1:0]} (review case M1), and the bank part is chosen
by N. A wrapper chosen in a generate block put the block's name into every
name below it (``genblk1.u_sig0.u_macro``), which the equivalence job
refused against A1's netlist as unmatched registers, so each bank is
written out in a generate block named as its instance. The synthesized
netlist of ``dfb`` is the same file as before, and ``make equiv`` proves
A1's routed netlist equal to the changed RTL.

The testbench body takes N from its top (``dfb_tb`` at 64, ``dfb32_tb`` at
32). At N = 32 every run of ``dfb`` applies, with new vectors for the
integration of beams 0, 4 and 5 (``n32_beams``) and coefficient set 1
(``n32_set1``). Sign-off's bench, coverage and mutant checks of ``dfb32``
gave the figures below. The workload prints ``FIGURE channels 32``,
``FIGURE spectrum_clocks 32.000`` and ``FIGURE intend_latency_clocks 29``,
and the worst honoured flag of all runs takes 48 clocks.

=============================  ==================  ==================
Figure                         ``dfb``             ``dfb32``
=============================  ==================  ==================
Runs of the bench              12 pass             12 pass
Lines, branches covered        99.34%, 97.63%      96.35%, 91.32%
Mutants caught, all            27 of 30            29 of 30
Mutants caught, control        17 of 20            18 of 20
Flag to first word, worst      80 clocks           48 clocks
=============================  ==================  ==================

The survivors of ``dfb32`` are mutants 17 and 99 (the first stage of the
acknowledge and request synchronizers never reset) and 97 (the
``out_valid`` term of the accumulator's pending flag). A reset of the
specified length outlasts the level that the first stage samples, and the
pending term is covered by the pair's ``valid_1`` from the first bin on,
so none changes a port under legal input. A noise sum at 2^31 - 1 read at
NOISE_SCALE 0x8001 (``+test=saturate``) was added to catch a survivor of the
first draw in the readout's scaled term.

3 Synthesis and outline
=======================

The first synthesis of the derivative gave 31,267 cells with the nine
macros (sign-off counts 31,258), against the plan's estimate of about
31,000, and 5,872 registers. The outline was fixed from it as the
specification derives (section 17.4): 346,036 um2 of cells with their scan
twins, 8% growth and the taps, at 46%, give a core of 4,648,500 um2 in a die
of 2,767.87 x 1,729.92 um (4.788 mm2, under the goal's 5.05 mm2).

The floorplan script places the same rows as for ``dfb``, sized from the
parts that the netlist holds, and ``flow/levels/dfb32.tcl`` gives the core
area, the instance prefix and the tree's 160 um sink clusters. The floorplan
check of the placed design printed the lines below (review case M3).

::

  check_floorplan: level dfb32, build/dfb32/flow/7_detail.def
  pass aspect 1.600, die 2767.9 x 1729.9 um
  pass utilization 46.2%
  channel 64.80 um between u_dfb.u_hist0.u_macro and u_dfb.u_table.u_macro
  channel 60.26 um between u_dfb.u_hist1.u_macro and u_dfb.u_hist2.u_macro
  channel 60.26 um between u_dfb.u_sig0.u_macro and u_dfb.u_noise0.u_macro
  channel 60.26 um between u_dfb.u_sig1.u_macro and u_dfb.u_noise1.u_macro
  channel 60.26 um between u_dfb.u_table.u_macro and u_dfb.u_coef.u_macro
  west column: 479.8 um wide, 247403 um2 of rows beside the macros, 38010 um2 of cells, utilization 15.4%
  pass core chains from 826 to 827 flops
  check_floorplan: all passed

4 Layout
========

The whole flow ran once, from synthesis to GDS in 2 min 20 s on eight
threads. Placed timing at ss, with scan flops, clock gates, OCV and
uncertainty, left +1.71 ns before the tree, so routing followed. The stage
figures are given in the next table (the flow's own timer, slow corner for
setup and fast for hold).

==============  ===========  ==========  ===================  =====
Stage           Setup WNS    Hold WNS    Overflow             DRC
==============  ===========  ==========  ===================  =====
Placement       +1.71 ns     -           -                    -
Clock tree      +1.608 ns    +0.147 ns   -                    -
Global route    +1.297 ns    +0.110 ns   13 tracks, 12 edges  -
Routed, final   +1.934 ns    +0.123 ns   -                    0
==============  ===========  ==========  ===================  =====

The global-route overflow lay on edges with free physical tracks, and the
detailed route ended with no violation. No violation was left for an ECO
stage.

5 Sign-off
==========

The first whole sign-off of ``dfb32`` (with ``--record``) passed 28 checks
and failed one::

  FAIL  gatesim      20 of 24 items passed, 482 s
        fail synth/test=registers: fails from seed1, seed2, seed3: BENCH FAIL
        registers: APB read of 0xa00: expected 0x33fa0f72 got 0x98c7de2a

At N = 32 the two coefficient sets fill words 0 to 127, and the registers
and random runs read words up to 255 that the bench had never written. On
the RTL both sides started at the same value, and the netlist runs draw the
SRAM's start state at random. The bench now writes the words above the
sets before reading the bank back, and the random run reads written words
only. The N = 64 runs are unchanged, and bench and gatesim of ``dfb32``
then passed (24 of 24). The record of 17 figures was written to
``runs/signoff.csv``. The main figures are given in the next table.

=================================  ==================
Figure                             ``dfb32``
=================================  ==================
Setup WNS at ss, every mode        +3.043 ns
Hold WNS at ff                     +0.130 ns
Standard-cell area                 398,883 um2
Utilization, sign-off's count      46.6%
Power on the workload (estimate)   102.6 mW
IR drop, worse rail (estimate)     0.230%
Clock skew at ss (sign-off)        0.323 ns
Clock-pin slew at tt (sign-off)    85.3 ps
DRC, LVS                           clean
=================================  ==================

The worst setup path in every mode is the 11.1 ns crossing bound from
``u_dfb.u_apb.req_addr[6]`` to ``u_dfb.u_regs.status_sticky[5]``, the
STATUS write decode, as in ``dfb``.

6 Own checks
============

The project's own checks ran on the routed layout and gave the figures
below. Each was also seen to fail on a bad input for ``dfb32`` (a cut and a
swapped chain, an unreset ``apb_pready``, a nand2 turned nor2, a missing
corner, a spare flop's clock on the tree, parasitics without ``smp_i[0]``,
a hundredfold load on an SRAM select, spares moved to one corner).

=====================================  =========================================
Check                                  Result
=====================================  =========================================
Floorplan                              all passed (section 3)
Equivalence, placed and final          EQUIVALENT, both
Scan shift                             8 chains, 1,670 shifts, SCAN PASS
Four-state after reset                 XCHECK PASS, PARAMS 0x20
Core clock at ss, insertion, spread    4.166 ns mean, 0.340 ns (``dfb``: 0.47)
Core clock at tt, ff                   2.319 and 0.205 ns, 1.549 and 0.143 ns
Clock-pin slew at tt                   88.4 ps
SRAM input slew, ss                    0.400 ns (limit 0.5 ns)
Largest transition, ss, tt, ff         1.012, 0.568 and 0.392 ns
Ports, setup at ss (smp, cel)          +5.296 ns, +4.869 ns
Ports, hold at ff (smp, cel)           +0.167 ns, +0.296 ns
Spares                                 564 in 33 clusters, 157 um reach
=====================================  =========================================

The tree's sink clusters of 160 um gave a spread of 0.340 ns at ss, against
0.47 ns of ``dfb``'s tree. Tree buffer inputs reach 311 ps at ss and 194 ps
at tt, which no limit bounds.

7 Not checked
=============

The SRAM paths, power and IR drop rest on typical views and are estimates.
Metal density is not checked. The tree's buffer inputs are not bounded.
