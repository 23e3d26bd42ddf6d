.. ===========================================================================
.. 021_clock_spread.rst : cause of the larger clock spread of release 1.2
.. ===========================================================================

==========================================
Run 021: clock spread of release 1.2
==========================================

1 Purpose
=========

Release 1.2 raised the spread of ``core_clk`` arrivals over all registers
at ss_100C_1v60 from 0.325 to 0.470 ns and the mean insertion from 4.539 to
4.661 ns (run 019). The latest sinks are in ``u_regs``, ``u_mix``,
``u_table`` and ``u_coef``, and the worst tree buffer input at tt rose from
182 to 197 ps. The base layout of release 1.2 is fixed for the metal-only
change, so this run traces the cause and names the fix for a new full
layout. Nothing in the design, the flow or the constraints was changed.

2 Method
========

Release 1.1 was rebuilt from commit 0d52e65 in its own build folder
(``make gds``, three CPUs, about 6 minutes). Its routed clock arrivals equal those
of release 1.1's clock report within 2 ps, the difference between the open
timer and the router's timer, and its spread reads 0.326 ns where run 019
quotes 0.325 ns. Both layouts were read in the open timer at ss_100C_1v60
with the parasitics that sign-off extracts (``11_finish_slow.spef``), at
tt_025C_1v80 with each release's hand-off SPEF, and at ff_n40C_1v95. The
``core_clk`` tree was walked from its port, and each tree cell was recorded
with its place, level, load, slews and delay, each register and SRAM clock
pin with its arrival. The databases after the tree stage (``8_cts.odb``)
were read the same way in the router's timer with placement parasitics,
which the tree builder balances against. The walk scripts are kept outside the
project and are not part of it.

3 Tree of Release 1.2
=====================

The clock pin ``core_clk`` stands on the north edge at (1311.2, 1901.0) um.
The root buffer ``clkbuf_0_core_clk`` (clkbuf_16) is placed beside the
pin, and its single net runs 863 um south to the first branch buffer at
(1434.3, 1143.8) um. The root alone takes 0.351 ns, and the first branch
receives a slew of 214 ps at ss. Release 1.1 has the same root, with 800 um
of trunk.

Below the first branch, the builder split the sinks at x = 1150 um. The
west half holds 2,325 sinks (``u_pfb``, ``u_mix``, ``u_regs``, ``u_coef``,
``u_table``), and its branch points were placed inside that half, far west
of ``u_regs``, which lies at its east edge (x = 1021 to 1149 um). The clock
of ``u_regs`` therefore runs 530 um west, 314 um north and 931 um back east
before it reaches its own registers. Release 1.1 split at x = 1935 um, with
6,157 sinks in the west half.

The path to the latest sink of release 1.2 is listed below, at ss.

======  ================================  =========  =================  =====  ==========  =======  =========  =======
Level   Cell                              Master     Place (um)         Loads  Load (fF)   Wire     Input      Delay
                                                                                           (um)     slew (ps)  (ns)
======  ================================  =========  =================  =====  ==========  =======  =========  =======
0       clkbuf_0_core_clk                 clkbuf_16  1311.9, 1889.0     1      124.7       863.0    68         0.351
1       clkbuf_1_0_0_core_clk             clkbuf_16  1434.3, 1143.8     2      45.6        145.8    214        0.339
2       clkbuf_2_0_0_core_clk             clkbuf_16  1400.2, 1141.0     1      93.0        529.9    101        0.335
3       clkbuf_3_0_0_core_clk             clkbuf_8   948.8, 1078.5      2      50.1        233.9    168        0.358
4       clkbuf_4_1_0_core_clk             clkbuf_8   733.9, 1067.6      1      18.6        75.1     154        0.285
5       clkbuf_5_1_0_core_clk             clkbuf_8   753.7, 1127.4      1      57.6        314.2    80         0.329
6       clkbuf_6_1_0_core_clk             clkbuf_8   779.0, 1421.2      1      8.9         5.4      172        0.270
7       clkbuf_7_1_0_core_clk             clkbuf_16  781.1, 1423.9      2      179.3       931.0    59         0.410
8       clkbuf_8_2_0_core_clk             clkbuf_8   1061.9, 1437.5     1      4.8         3.2      290        0.312
9       clkbuf_9_3_0_core_clk             clkbuf_8   1066.5, 1440.2     1      9.4         8.4      51         0.213
10      clkbuf_10_7_0_core_clk            clkbuf_16  1067.7, 1434.8     2      42.5        162.2    60         0.261
11      clkbuf_11_13__f_core_clk          clkbuf_8   1099.6, 1383.1     1      10.9        18.2     97         0.239
12      clkbuf_leaf_42_core_clk           clkbuf_16  1094.3, 1391.3     8      57.4        137.5    63         0.279
13      u_regs.g_noise[2].u_gate.u_cell   sdlclkp_4  1108.6, 1394.0     4      51.8        174.5    117        0.501
14      clkbuf_leaf_3__00581_             clkbuf_8   1130.5, 1396.7     5      23.2        78.2     263        0.347
======  ================================  =========  =================  =====  ==========  =======  =========  =======

The sink is ``u_regs.g_noise[2].scale[13]``, at 4.924 ns. The clock gates
of ``u_regs`` are reached at level 13 (4.074 ns), where release 1.1 reached
them at level 11 (3.754 ns). The late sinks of ``u_pfb``, ``u_table``,
``u_mix`` and ``u_coef`` hang from the same buffer ``clkbuf_7_1_0_core_clk``
and its 931 um branch, at 15 levels. Pairs of buffers stand within 10 um of
each other on these paths (levels 8 to 10 above), so each adds a stage
delay without covering any distance. The tree holds 34 such buffers, which
drive one other tree buffer over less than 20 um, against 18 in release
1.1.

The arrivals by zone of the die are given below, as sinks, mean and latest
arrival in ns at ss, north row first.

===========  =========================  =========================  =========================  =========================
Release      x 0 to 760 um              760 to 1521 um             1521 to 2281 um            2281 to 3042 um
===========  =========================  =========================  =========================  =========================
1.1 north    238, 4.538, 4.614          554, 4.532, 4.644          58, 4.513, 4.608           194, 4.476, 4.515
1.1 middle   1358, 4.563, 4.591         3322, 4.549, 4.626         1297, 4.516, 4.617         338, 4.446, 4.617
1.1 south    21, 4.556, 4.558           7, 4.546, 4.546            none                       none
1.2 north    239, 4.772, 4.883          553, 4.717, 4.924          58, 4.628, 4.690           194, 4.578, 4.647
1.2 middle   1358, 4.759, 4.796         3322, 4.632, 4.784         1297, 4.603, 4.699         338, 4.606, 4.680
1.2 south    21, 4.786, 4.791           7, 4.721, 4.721            none                       none
===========  =========================  =========================  =========================  =========================

4 Cause
=======

The registers did not move between the releases: over the 7,405 clock
pins the median displacement is 0 um and the mean 0.5 um. The spare cells
were added after placement, next to the registers. Other cells moved
around them (the ``u_mix`` clock gate by 132 um), and four of the eleven
clock gates have another size. On the same sinks the tree
builder chose another first split, and the west half of the tree became
one level deeper and took the detour described in section 3. Which of
these changes moved the split was not established.

The builder balanced that tree on placement parasitics to a spread of
165 ps (191 ps in release 1.1). After routing, each stage on the long west
branches is 10 to 30 ps slower than the estimate. The ``u_regs`` registers
arrive 0.141 ns later than estimated on average, against 0.042 ns in
release 1.1, while the shallow paths of the east arrive earlier than
estimated. The error grows with the depth of the path: sinks at 13 levels
arrive 0.034 ns earlier than estimated, at 14 levels 0.039 ns later and at
15 levels 0.078 ns later. The builder's balance does not cover that error,
so nothing held back a spread that only routing revealed. The figures are
compared below.

=========================================  ====================  ====================
Figure (ss_100C_1v60 unless named)         Release 1.1           Release 1.2
=========================================  ====================  ====================
Root buffer place                          1328.9, 1889.0 um     1311.9, 1889.0 um
Trunk from the root to the first branch    800 um, 0.347 ns      863 um, 0.351 ns
First split of the sinks, west half        x up to 1935 um,      x up to 1149 um,
                                           6,157 sinks           2,325 sinks
Tree cells (buffers and clock gates)       866 + 11              927 + 11
Levels from the port to a sink             13 to 14              13 to 15
Buffers with one tree load under 20 um     18                    34
Builder's spread, placement parasitics     191 ps                165 ps
Spread over registers, routed              0.326 ns              0.470 ns
``u_regs`` mean / latest arrival           4.557 / 4.644 ns      4.820 / 4.924 ns
``u_regs`` routed less estimated, mean     +0.042 ns             +0.141 ns
``u_regs`` clock gates, input arrival      3.754 ns, level 11    4.074 ns, level 13
Tree nets longer than 400 um               61                    57
Tree wire                                  115,388 um            115,365 um
Tree buffer inputs over 180 ps at tt       18, worst 182.3 ps    12, worst 197.1 ps
=========================================  ====================  ====================

The spread therefore comes from the tree's shape, not from the wire it
uses, since both trees hold about 115 mm of wire and as many long nets. The
mean insertion rose by 0.12 ns because the tree is deeper as a whole. In
release 1.1, 6,116 of the 7,405 sinks were 13 levels from the port and the
rest 14. In release 1.2, 4,091 are at 13, 2,712 at 14 and 602 at 15. Of
the 602, 261 are ``u_regs`` registers at the end of the west detour, and
111 are ``u_acc`` registers in the east, which arrive early enough (4.699 ns
at the latest) not to set the spread.

5 Trials of the Tree Stage
==========================

Five settings of the tree stage were tried, each in its own build of
commit cf43097 with one change to ``flow/8_cts.tcl``, ``flow/config.tcl``
or ``constraints/flow.sdc``, through routing and extraction. Up to the tree
each build has the placed DEF of run 019 (SHA-256 55b71cb6...), except the
one with a transition limit in the SDC, whose placement is timing-driven
by that SDC and differs. None of the changes is part of the project. The
routed results at ss are compared below. Setup slack is the flow's own at
11.111 ns after the final stage.

====================================  =====  ======  ========  ========  ========  ==========  =========
Tree stage setting                    Tree   Levels  Mean      Spread    Latest    Tree input  Setup
                                      cells          (ns)      (ns)      (ns)      over 180    WNS (ns)
                                                                                   ps at tt
====================================  =====  ======  ========  ========  ========  ==========  =========
Release 1.2 as built                  938    13-15   4.659     0.471     4.924     12          +2.047
Skew limit 0.25 ns (0.41 ns: same)    808    14-17   4.984     0.425     5.141     not read    +2.032
Buffers at most 500 um apart          1001   13-18   4.813     0.542     5.093     19          +1.785
Tree built without data-path timing   969    15-18   5.561     0.410     5.715     not read    +1.462
Clock-path transition 0.25 ns (SDC)   860    15-17   5.103     0.379     5.257     0           +1.905
Sink cluster diameter 160 um          842    14-16   4.901     0.322     5.014     1           +1.732
====================================  =====  ======  ========  ========  ========  ==========  =========

The skew limit, the buffer distance and the tree without data-path timing
each made the tree deeper and every arrival later, by 0.15 to 0.90 ns, and
left ``u_regs`` the latest. The transition limit on the clock path is the
only setting that held every tree input under 180 ps at tt (168.5 ps at
worst), at a cost of 0.44 ns of insertion and 0.14 ns of setup slack. It
did not meet its own limit at ss, where the worst tree input is 273.6 ps.

The fix that a new full layout would make is the wider sink cluster,
``clock_diameter`` of 160 um in ``flow/config.tcl``. It is the only trial
that brought the spread back to that of release 1.1 (0.322 ns), and it
raised the insertion by 0.24 ns, less than any other trial that narrowed
the spread. Each clock gate of ``u_regs`` now
drives two leaves over 69 to 83 um of wire, where it drove four over
175 um, because the 16 registers behind a gate span about 150 um and no
longer fill four clusters of 80 um. The latest register is then in
``u_mix`` (5.014 ns), not ``u_regs``, and one tree input is over 180 ps
at tt (180.2 ps). The trial costs 0.32 ns of the flow's setup slack at
11.111 ns, which leaves +1.732 ns. The transition limit could be added
on top of it to hold the tree inputs, but the two were not tried
together, and the trunk from the north pin (0.35 ns) stays in every
trial.

6 Tree Buffer Inputs at tt
==========================

The tree buffer inputs over 180 ps at tt_025C_1v80 are listed below. No
limit of the specification applies to them, and the clock pins of the
registers stay at 87.8 ps. Each is fed by a clkbuf_16 over 760 to 1,045 um
of wire.

============================  =========  =================  ========  ===============================  ========
Buffer                        Master     Place (um)         Slew tt   Driver, wire                     Slew ss
                                                            (ps)                                       (ps)
============================  =========  =================  ========  ===============================  ========
clkbuf_leaf_4_core_clk        clkbuf_8   964, 67            197.1     clkbuf_11_4__f, 1009 um          304.1
clkbuf_leaf_5_core_clk        clkbuf_8   812, 703           194.2     clkbuf_11_4__f, 1009 um          301.4
clkbuf_leaf_6_core_clk        clkbuf_8   854, 711           194.2     clkbuf_11_4__f, 1009 um          301.4
clkbuf_8_4_0_core_clk         clkbuf_8   2381, 69           183.1     clkbuf_7_3_0, 1044 um            297.9
clkbuf_8_5_0_core_clk         clkbuf_8   2414, 69           183.1     clkbuf_7_3_0, 1044 um            298.0
clkbuf_8_1_0_core_clk         clkbuf_8   507, 1652          180.8     clkbuf_7_1_0, 931 um             291.0
clkbuf_4_3__f__00586_         clkbuf_16  967, 793           180.7     clkbuf_2_0_0__00586_, 763 um     286.8
clkbuf_4_0__f__00586_         clkbuf_16  969, 1179          180.6     clkbuf_2_0_0__00586_, 763 um     286.8
clkbuf_4_1__f__00586_         clkbuf_16  956, 923           180.6     clkbuf_2_0_0__00586_, 763 um     286.8
clkbuf_4_2__f__00586_         clkbuf_16  1064, 1280         180.6     clkbuf_2_0_0__00586_, 763 um     286.7
clkbuf_4_4__f__00586_         clkbuf_16  1080, 964          180.4     clkbuf_2_0_0__00586_, 763 um     286.4
clkbuf_8_2_0_core_clk         clkbuf_8   1062, 1438         180.2     clkbuf_7_1_0, 931 um             290.5
============================  =========  =================  ========  ===============================  ========

Net ``_00586_`` is the gated clock of ``u_fft``. Release 1.1 had 18 inputs
over 180 ps, all at 181 to 182 ps, behind a 644 um net in the north-west
and a 433 um net of the ``u_fft`` tree.

7 Leaf of the STATUS Register
=============================

The metal-only change ``eco/metal/saturated.tcl`` joins the clock pin of
``spare_c06_dff_0`` (the STATUS.saturated register) to
``clknet_leaf_126_core_clk``, the leaf of ``u_regs.status_sticky[2]`` to
``[4]``. ``scripts/clock_leaf.tcl`` reports a register's arrival and its
leaf at one corner. On the base it gave, for ``u_regs.status_sticky[0]``
at ss::

  clock_leaf: ss_100C_1v60
    register               u_regs.status_sticky[0]$_DFF_PP0_ at 1078.93 1317.84 um
    clock_pin              u_regs.status_sticky[0]$_DFF_PP0_/CLK
    arrival                4.261 ns early, 4.709 ns late
    pin_slew               91.0 ps
    leaf                   clkbuf_leaf_125_core_clk (sky130_fd_sc_hd__clkbuf_8) at 1067.89 1312.40 um
    net                    clknet_leaf_125_core_clk
    load_pins              7
    pin_cap                16.97 fF
    wire_cap               6.22 fF
    total_cap              23.18 fF
    wire_length            44.6 um
    leaf_input_slew        156.6 ps
    leaf_output_slew       91.0 ps

For a name that the layout does not hold it stops with exit status 1::

  Error: clock_leaf.tcl, 64 clock_leaf: no instance u_regs.status_sticky[9] in build/flow/11_finish.def

The leaf of the change is compared below, on the base and on a copy of the
changed layout of ``make eco-metal`` taken while the change was being
prepared (``build/eco_metal/dfb.def``, SHA-256 40e058b8...4727, see
section 8), extracted the same way.

===============================  =============  =============  =============  =============
Figure, clknet_leaf_126          Base, ss       Changed, ss    Base, ff       Changed, ff
===============================  =============  =============  =============  =============
Register                         status_sticky  spare_c06      status_sticky  spare_c06
                                 [4]            _dff_0         [4]            _dff_0
Arrival, late                    4.713 ns       4.730 ns       1.739 ns       1.746 ns
Arrival, early                   4.264 ns       4.279 ns       1.574 ns       1.580 ns
Load pins                        6              7              6              7
Pin capacitance                  14.54 fF       16.97 fF       15.73 fF       18.35 fF
Wire                             66.3 um        72.0 um        66.3 um        72.0 um
Total capacitance                24.55 fF       29.99 fF       23.81 fF       28.76 fF
Leaf input slew                  156.6 ps       158.4 ps       68.1 ps        69.1 ps
Leaf output slew                 94.3 ps        107.7 ps       42.1 ps        47.9 ps
===============================  =============  =============  =============  =============

The new register delays the other registers on the leaf by 17 ps at ss
and 7 ps at ff, and its own arrival equals theirs.

8 Not Checked
=============

- The trials of section 5 were each one build, timed only as listed. No
  sign-off, hold check at every mode or clock report was run on them, and
  the tree inputs at tt of the skew-limit and timing-free trials were not
  read.
- The typical SPEF of release 1.1 was taken from its hand-off in the working
  build folder, whose slow and fast SPEF equal those of the rebuild byte
  for byte. The typical one was not extracted again.
- The tree builder's reasons for its first split were not read. The cause
  of section 4 rests on the two trees that it built, not on its internals.
- The clock reports in the working build folder (``build/flow/clocks_*.rpt``,
  dated before the base layout there) are those of release 1.1. The
  figures of release 1.2 were taken from the clean sign-off build of run
  019.
- The changed layout of section 7 was copied while ``make eco-metal`` was
  still in use, so its row must be read again on the final change.
- The load-pin slews are read as the timer gives them, which shows the
  driver's slew at each pin of these short leaf nets.
