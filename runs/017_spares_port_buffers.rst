.. ===========================================================================
.. 017_spares_port_buffers.rst : spare cells and port buffers kept
.. ===========================================================================

==============================================
Run 017: spare cells and port buffers kept
==============================================

1 Cause
=======

Release 1.1 had no spare cells, so a functional fix after tape-out could not
be made in metal alone. Its largest transition, 1.296 ns at ss on the
``scan_in[4]`` net (``hold7045/A``), came from the input buffer
``input3478``, which timing repair had sized down to a clkbuf_1 driving
527 um, and the flow repaired transitions only to 1.35 ns (case J1 of the
review table). The hold cell itself already stood at the chain's first
flop. The setup repair also sizes cells down for area where slack allows,
so the port buffers were open to both repairs.

2 Fix
=====

Placement now adds spare cells after timing repair and before detailed
placement (``flow/7_detail.tcl``, section 11.5 of the specification). A
greedy cover of the placed registers at 150 um, with sites closer than
50 um merged, gave 33 clusters. One set of twelve spares is given for each
900 nearby cells, 54 sets in all, each with its own tie cell.

``repair_setup`` and ``repair_hold`` (``flow/setup.tcl``) keep the port
buffers from timing repair, and ``repair_hold`` moves a hold cell that lands
on a port buffer's net to the loads that it feeds. Transitions are repaired
to 1.2 ns, 20% inside the limit, in the flow and in the flight ECO.

The first layout with these changes met 11.111 ns by only +0.825 ns at ss
(flow timer). The same flow without spares gave +0.823 ns, so the spares
were not the cause. With the port buffers kept, the repair stopped at its
0.1 ns margin, where release 1.1 had reached +1.43 ns by chance. Setup is
now repaired to a margin of 1.4 ns. That layout had an SRAM address input
at 0.550 ns: setup repair had split ``u_hist0.u_macro/addr0[5]`` behind an
inverter 517 um east of the pin, on the far side of the macro, and a second
transition repair after timing repair could not mend it. Setup repair now
leaves the nets into SRAM inputs alone.

The flow's own figures at ss (11_finish, sign-off modes) were as follows.

=====================================  ============  ============  ==========  ==========
Layout                                 func 75 MHz   func 90 MHz   SRAM input  Largest
                                       setup (ns)    setup (ns)    (ns)        (ns)
=====================================  ============  ============  ==========  ==========
Release 1.1 (run 015)                  +3.653        +1.431        0.420       1.296
Spares, ports kept, margin 0.1 ns      +3.045        +0.823        not read    not read
Same without spares                    +3.047        +0.825        not read    not read
Spares, ports kept, margin 1.4 ns      +3.649        +1.872        0.550       0.971
Same, SRAM input nets kept             +3.526        +2.079        0.437       1.046
=====================================  ============  ============  ==========  ==========

The first attempt also kept every buffer on the supply nets, since the
supply ports' nets reach every cell. It was stopped after the clock tree
and the port search now skips supply terminals.

3 Results
=========

The last layout above is the base of release 1.2. Its sign-off figures
come from partial runs of ``dfb`` and ``dfb-90`` with ``--record``
(``runs/signoff.csv``), and the full figures from run 019.

The largest transition over every pin in mode func is given in the next
table (``make check-sram-slew``).

=============  ==========================  ==========================
Corner         Release 1.1                 Run 017
=============  ==========================  ==========================
ss_100C_1v60   1.296 ns at hold7045/A      1.046 ns at _36702_/B2
tt_025C_1v80   0.720 ns at hold7045/A      0.602 ns at _36702_/B2
ff_n40C_1v95   0.505 ns at hold7045/A      0.408 ns at _36702_/B2
=============  ==========================  ==========================

The port groups are given in the next table as release 1.1 / run 017, from
``make port-report`` on sign-off's parasitics: setup and transition at ss,
hold at ff. Delay cells are hold buffers and delay cells on the port paths.

==========  ===============  ==============  ==============  ===============
Group       Setup (ns)       Hold (ns)       Transition      Delay cells
                                             (ns)
==========  ===============  ==============  ==============  ===============
smp         5.206 / 4.989    0.178 / 0.236   0.349 / 0.367   35 / 35
cel         4.580 / 4.814    0.327 / 0.300   0.604 / 0.265   88 / 86
apb in      16.543 / 16.419  0.199 / 0.150   0.657 / 0.654   0 / 0
apb out     19.182 / 19.802  0.388 / 0.363   0.713 / 0.584   0 / 0
scan_in     4.914 / 4.604    0.196 / 0.181   1.296 / 1.045   7 / 9
scan_out    4.561 / 5.122    0.363 / 0.391   0.703 / 0.590   0 / 0
==========  ===============  ==============  ==============  ===============

The ``scan_in[4]`` net now reads 0.557 ns. The largest transition of the
scan inputs, 1.045 ns, is on ``scan_in[3]`` at
``u_core_reset.sync_stage1/SCD``, 331 um from its pin, within the 1.2 ns aim,
so the repair leaves it. Every sample input still carries one hold cell.

The spare report (``make spare-report``) gives 648 spares and 54 tie cells
in 33 clusters, 6,756.5 um2 or 1.39% of the standard-cell area. Every
register has a spare of each kind within 166 um. The floorplan check
passes with the 108 spare flops off the chains and their clocks on tie
nets, the scan shift simulation passes through all 8 chains, and the
final netlist is equivalent to the RTL (``make equiv``). A partial sign-off
of ``dfb`` (structure, crossings, equiv, rtl, gatesim, electrical,
constrained, clocks) passed with no entry for the spares.

The standard-cell area rose from 462,121 to 486,373 um2 (sign-off's
``cell_area_um2``). The spares take 6,757 um2, and the rest is the repair to
1.4 ns and the 20% transition margin. Power on the workload rose from 115.2
to 116.5 mW.

The scan chain walker of the shift simulation stopped at a bufinv_8 on
chain 5, which the transition repair had put there. The walker now counts
bufinv cells as inverters.

The clusters are listed in the next table, from ``make spare-report`` on
the release build (run 019), with their centres after legalization. A set
is twelve spares of the kinds of section 11.5 of the specification and
one tie cell.

=======  ======  ======  ====  ======
Cluster  x (um)  y (um)  Sets  Spares
=======  ======  ======  ====  ======
00       1202.5  1142.4  1     12
01       1010.0  913.5   2     24
02       1418.1  929.3   2     24
03       2329.3  1272.3  1     12
04       647.3   978.8   3     36
05       1689.2  1038.8  3     36
06       1070.2  1348.7  1     12
07       2087.7  1169.4  2     24
08       438.2   820.7   3     36
09       789.5   1158.9  2     24
10       778.8   799.8   3     36
11       1457.8  1223.1  4     48
12       681.4   1402.4  1     12
13       1829.1  1100.7  2     24
14       2910.9  1230.6  1     12
15       1161.1  1471.1  1     12
16       100.9   868.1   1     12
17       571.3   1120.9  1     12
18       890.1   1121.1  2     24
19       310.9   1835.8  1     12
20       531.2   712.2   1     12
21       1249.8  1039.3  2     24
22       790.7   1382.0  1     12
23       249.6   890.6   1     12
24       511.4   483.5   1     12
25       2320.3  1321.5  2     24
26       512.2   1380.4  1     12
27       870.0   483.5   1     12
28       910.7   1192.9  1     12
29       1881.1  1022.5  1     12
30       970.7   799.9   1     12
31       451.2   1841.7  1     12
32       1266.7  800.1   3     36
=======  ======  ======  ====  ======
