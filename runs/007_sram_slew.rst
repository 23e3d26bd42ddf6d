.. ===========================================================================
.. 007_sram_slew.rst : SRAM input slew held to 0.5 ns
.. ===========================================================================

==========================================
Run 007: SRAM input slew held to 0.5 ns
==========================================

1 Purpose
=========

The specification limits every SRAM input pin to 0.5 ns of transition at
ss_100C_1v60 (section 13.1 of the specification). Run 005 met the block's
1.5 ns limit but not this one, because the macro-pin exception held the
address and mask pins to the block's figure and the flow's view copy had
dropped their limit. This run rebuilds the engineering revision with the
limit in the flow and reads it with the project's own check.

2 Cause and fix
===============

The flow's SRAM view copy removed the kit's 0.04 ns limit on address and
mask pins and left the other inputs at the Liberty default of 0.5 ns, which
the flow's repair did not apply to those pins. Repair therefore never
buffered an SRAM input for slew, and long nets such as the history write address, one
net across the three history banks, reached 0.988 ns at the pins.

The view copy (``scripts/make_views.tcl``) now gives every SRAM input a
0.4 ns limit. The 0.1 ns margin covers the extraction of sign-off, which
reads up to a fifth more capacitance on these nets than the flow does. The
routed stage (``flow/11_finish.tcl``) repairs slew again on the extracted
wires, and the layout stages are remade when the views change, which the
Makefile had missed before. Repair split every SRAM input net so that no net
reaches two macros. Before, 201 SRAM input pins shared a net with another
macro. The history write address now has one driver for each bank.

``make check-sram-slew`` extracts the final layout at each corner with the
kit's rules (max, nominal and min RC), reads every one of the 521 SRAM input
pins in each mode, and fails above 0.5 ns or on a pin without a slew. On the
layout of run 005, rebuilt from commit 91ddbbc, it failed as it must::

  sram slew ss_100C_1v60 func: 521 input pins, 0 constant, worst 0.988 ns at u_hist2.u_macro/csb1 (limit 0.5 ns)
    u_coef.u_macro            0.880 ns  u_coef.u_macro/addr1[3]
    u_hist0.u_macro           0.933 ns  u_hist0.u_macro/addr0[5]
    u_table.u_macro           0.861 ns  u_table.u_macro/din0[17]
  FAIL: u_table.u_macro/web0 0.763 ns over 0.5 ns

with 181 pins over the limit at ss in each mode and 6 at tt.

3 Results
=========

The whole sign-off of commit 0c0d218 on this layout ended with::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS dfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures had been written to ``runs/signoff.csv`` by a run limited to
the checks that give them (``--only`` with ``--record``) on the same layout,
so the record check applied. The own check gave::

  sram slew ss_100C_1v60 func: 521 input pins, 0 constant, worst 0.426 ns at u_table.u_macro/addr0[6] (limit 0.5 ns)
  sram slew tt_025C_1v80 func: 521 input pins, 0 constant, worst 0.285 ns at u_table.u_macro/addr0[6] (limit 0.5 ns)
  sram slew ff_n40C_1v95 func: 521 input pins, 0 constant, worst 0.205 ns at u_table.u_macro/addr0[6] (limit 0.5 ns)

with the same figures in modes shift and capture. The figures of run 005
and this run are compared in the next table.

=======================================  =====================  =====================
Figure                                   Run 005                Run 007
=======================================  =====================  =====================
Worst SRAM input slew, ss (own check)    0.988 ns, 181 over     0.426 ns, none over
Worst SRAM input slew, tt (own check)    0.574 ns, 6 over       0.285 ns
Worst SRAM input slew, ff (own check)    0.400 ns               0.205 ns
Worst slew, ss (sign-off)                0.933 ns               0.426 ns
Setup WNS func, ss / tt / ff             +1.029 / +4.669 /      +1.297 / +4.573 /
                                         +5.059 ns              +5.013 ns
Hold WNS func, ss / tt / ff              +0.485 / +0.223 /      +0.403 / +0.223 /
                                         +0.134 ns              +0.138 ns
Setup WNS shift and capture, ss          +4.884 ns              +5.037 ns
Hold WNS shift and capture, ff           +0.134 ns              +0.138 ns
Standard-cell area                       439,410 um2            449,833 um2
Placed cells (no fill, tap or decap)     37,422                 38,172
Hold cells (own check)                   238, 0.23% of area     635, 0.60% of area
Clock insertion delay, core_clk, ss      3.669 ns               4.439 ns
Clock-pin slew, tt                       100.2 ps               125.8 ps
IR drop, VDD / VSS                       0.264% / 0.263%        0.265% / 0.264%
DRC markers, LVS opens and shorts        0, 0, 0                0, 0, 0
Die                                      3042.05 x 1901.28 um   unchanged
=======================================  =====================  =====================

The worst setup path at ss is an FFT rotation path in both runs. It gained
0.27 ns with the new placement, whose cause was not traced. The outline is
unchanged and meets the locked goal of 5,790,000 um2.

4 Not checked
=============

The clock tree was rebuilt on the new placement. Its insertion delay rose by
0.77 ns and its worst clock-pin slew to 125.8 ps at
``u_coef.rw_rdata[12]``, within the 150 ps limit but above the 100 ps that
the tree settings aim for. The cause was not traced. SRAM timing and power
remain typical-view estimates. Metal density was not checked.
