.. ===========================================================================
.. 004_first_signoff.rst : first whole sign-off of the routed design
.. ===========================================================================

==============================================
Run 004: first whole sign-off, all modes
==============================================

1 Purpose
=========

The placed design of run 002 was taken through the clock tree, global and
detailed routing, antenna repair, fill and the GDS merge, and the whole
sign-off was run on it in the modes func, shift and capture at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with extracted parasitics and
5% OCV. The run was recorded (``runs/signoff.csv``).

The layout comes from the RTL of commit 45f3116 and the flow of commit
dac823f. A second build of stages 7 to 11 gave the same DEF and GDS, bit for
bit.

2 Flow results
==============

The stage figures, as the flow's own timing reads them, are given below.

==================  ============  ===========  ===========  ==============================
Stage               Setup ss      Hold ff      Hold ss      Notes
==================  ============  ===========  ===========  ==============================
8, clock tree       +0.465 ns     +0.146 ns    +0.483 ns    127 hold buffers
9, global route     +1.210 ns     +0.150 ns    +0.502 ns    77 hold buffers, 143 diodes
10, detailed route  +1.141 ns     +0.113 ns    +0.409 ns    0 router violations
11, finish          +1.141 ns     +0.143 ns    +0.486 ns    58 hold buffers, 0 violations
==================  ============  ===========  ===========  ==============================

Three faults were found on the way and fixed in the flow. Seven antenna
faults sat on address and select inputs of ``u_hist0`` and ``u_hist1``,
whose pins face the west margin, where a single via4 broke the cut ratio
and no row could take a diode; met5 is now closed to signals over the edge
SRAMs and the margins, and the faults went to zero. A ``clkbuf_2`` leaf
reached 127 ps of clock-pin slew at the typical corner, so leaves use
``clkbuf_4`` and larger (103 ps). Four npc.2 markers stood beside
``and2_0`` cells, which now get the same one-site padding as ``conb_1``
from the clock tree on.

3 Sign-off
==========

The whole run ended with::

  SIGNOFF PASS dfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its main lines, by class, are given below.

==============  ==================================================================
Class           Report line
==============  ==================================================================
setup           setup/func/ss_100C_1v60 1.2065 ns, u_fft.g_stage[1] twiddle product
                to its sum
hold            hold/func/ff_n40C_1v95 0.12887 ns, u_mix.mix_re[15] to
                u_pfb.hist0_rw_wdata[31]
shift/capture   setup/shift/ss_100C_1v60 5.4646 ns; hold as in func
ports           output_setup/func/ss_100C_1v60 3.415 ns (cel_valid);
                port_skew core_clk 0.182 ns (at most 0.5)
clock slew      slew/func/tt_025C_1v80 103.11 ps (at most 150), 0 of 7473 over
slew            worst u_hist0.u_macro/addr0[5] 1.033 ns at ss (at most 1.5)
routing         6 of 6; 0 router violations
antenna         1 of 1
IR              drop/VDD 0.265% (4.78 mV), drop/VSS 0.264% (at most 3%)
DRC             0 markers, 236 rules (density not checked)
LVS             0 opens, 0 shorts; SRAMs compared at their pins
equivalence     equiv 6 of 6; rtl 7 of 7, 1209 of 23016 points on 20,000
                random cycles (detector squares)
crossings       12 of 12
coverage        lines 99.34%, branches 97.62%
mutants         pass, 6 survivors (run 003)
gate sim        22 of 22 on the synthesized and final netlists
==============  ==================================================================

The figures are 37,673 placed cells, 440,982 um2 of cell area, 1.975 m of
wire and 113.6 mW on the workload, of which 76.1 mW is the SRAMs' own
estimate.

4 Project checks
================

On the final netlist, equivalence with the RTL (scan held off) gave
EQUIVALENT, the scan shift simulation passed through all eight chains
(2,128 shifts), and the four-state simulation saw no unknown control value
up to 57 us.

5 Not checked
=============

The SRAMs have typical timing views only, so their paths and their power
are estimates. DRC did not check metal density. The flight limits (60 ps
hold uncertainty, 1.0 ns slew) were not applied: at ss the worst slew,
1.033 ns on ``u_hist0.u_macro/addr0[5]``, is above the flight limit.
