.. ===========================================================================
.. integration.rst : notes for chip integration of dfb
.. ===========================================================================

=====================================
DFB Integration Notes
=====================================

1 Block
=======

The block ``dfb`` is a hard macro of 3042.05 um by 1901.28 um, with signal
pins on met2 and met3 and its supply on met5. It holds nine sky130 SRAM
macros, which have typical Liberty views only. Every signal pin is listed
in ``doc/interface.rst``. Samples enter on the west edge, cells leave on the
east edge, and APB, clocks, resets and scan are on the north edge. The
engineering revision is B0, the layout of release 1.5, built by the flow
from the RTL with STATUS.saturated and the APB crossing's reset rules.
Layout B0 serves two speed grades, 75 MHz (``dfb``) and 90 MHz
(``dfb-90``), and the flight revision (``dfb-flight``) is an ECO of it at
75 MHz. The derivative ``dfb32``, the same RTL at 32 channels with a layout
of its own, is described in section 9.

The block holds filler cells but no metal fill, and its metal density was
not checked. The kit's density rules apply to windows of the finished die,
so the chip's fill step must cover the block's area too.

2 Views
=======

``make handoff`` writes one folder for each level, ``build/handoff/dfb/``
for the engineering revision, ``build/handoff/dfb-90/`` for the 90 MHz grade,
``build/handoff/dfb-flight/`` for the flight revision and
``build/handoff/dfb32/`` for the derivative. The folders of
``dfb`` and ``dfb-flight`` hold the files listed below under the same names.
Each timing view is written in a session that has only its own corner's
libraries loaded, from the level's mission constraints without driving
cells. The parasitics are extracted from the DEF by the same open tool and
rules that sign-off uses.

==========================  ====================================================
File                        Contents
==========================  ====================================================
``dfb.gds``                 layout, SRAMs and cells merged
``dfb.lef``                 abstract: pins, supply pins and obstructions
``dfb.v``                   final netlist, with scan
``dfb.odb``, ``dfb.def``    routed database
``dfb_<mode>.sdc``          constraints of modes func, shift and capture,
                            clocks propagated
``dfb_<corner>.lib``        timing view for ss_100C_1v60, tt_025C_1v80 and
                            ff_n40C_1v95
``dfb_<corner>.spef``       parasitics of the same corners, on the kit's max,
                            nominal and min extraction rules
``results.rst``             timing, slew, clock and IR results of the
                            revision's sign-off run
``report.json``             that sign-off run's report
``MANIFEST.txt``            size and SHA-256 of every file, the commit and the
                            sign-off run
==========================  ====================================================

The folder of ``dfb-90`` holds its own ``dfb_<mode>.sdc`` (``core_clk``
at 11.111 ns in ``func``), ``dfb_<corner>.lib``, ``results.rst``,
``report.json`` and ``MANIFEST.txt``. Its GDS, LEF, netlist, database, DEF
and SPEF are those of ``dfb``, and its manifest names them by path and
SHA-256 in ``build/handoff/dfb/`` instead of copying them. The timing views
of the two grades are equal, because the clock period does not enter a
timing model, so only the SDC tells them apart.

The flight folder also holds the ECO script
(``eco_flight.tcl``) and the result of the equivalence check of its netlist
against the RTL. The SDC
files are written flat from the project's mode constraints on the final
layout, with the slow corner's parasitics, so they read without this
repository. The port delays refer to the register whose clock arrival lies
nearest the mean. Each SDC is read back on the hand-off files and the kit
alone, in a session outside the repository, and must give the same worst
slacks as the session that wrote it.

The timing views do not carry the block's internal bounds between the two
clocks, which the block's own sign-off covers. SRAM paths inside the views
rest on the typical SRAM model with a 10% derate either way.

3 Supply
========

The block's VDD and VSS are met5 straps 1.6 um wide on a 27.2 um pitch
that run the full width of the block. Their ends on the west and east edges
are the supply pins. The chip's grid must meet these ends on met5, as the
block's IR-drop analysis assumes. The block's own static drop on the
workload is 0.268% of the supply at 75 MHz (4.82 mV on the worse rail)
and 0.320% in the 90 MHz grade with 6 mW per SRAM (5.76 mV), measured with
ideal supplies at the pins (run 030). The figures rest on the
SRAMs' typical power views and are estimates. The chip's share of the 3%
budget is therefore the budget less the block's figure for the grade in
use.

Routing over the block on met5 is blocked by the straps. The block uses
met1 to met5 for signals, so the chip must not route across it.

4 Clocks and Resets
===================

``core_clk`` (13.333 ns, or 11.111 ns in the 90 MHz grade) and ``apb_pclk``
(40 ns) are asynchronous, and each has its own tree inside the block. Their
insertion delays at each corner are given below (``make clock-report``,
run 030, on layout B0), and they are the same for all three levels. The
flight ECO leaves the clock tree as it is, and the sign-off of each
revision gives the same mean arrivals within 1 ps (``results.rst`` of each
hand-off folder). The chip's clock tree should balance against these
figures at the block's clock pins.

==========  =============  ============  ==============  ============
Clock       Corner         Mean (ns)     Spread (ns)     Sinks
==========  =============  ============  ==============  ============
core_clk    ss_100C_1v60   4.571         4.306 to 4.661  7,388 flops
core_clk    ss_100C_1v60   4.519         4.421 to 4.652  18 SRAM pins
apb_pclk    ss_100C_1v60   0.923         0.912 to 0.928  86 flops
core_clk    tt_025C_1v80   2.548         2.389 to 2.605  7,388 flops
apb_pclk    tt_025C_1v80   0.517         0.510 to 0.522  86 flops
core_clk    ff_n40C_1v95   1.702         1.588 to 1.746  7,388 flops
apb_pclk    ff_n40C_1v95   0.349         0.343 to 0.354  86 flops
==========  =============  ============  ==============  ============

The worst clock-pin slew of ``core_clk`` is 148.1 ps at ss, 93.1 ps at tt and
69.4 ps at ff. Inside the tree the buffer inputs reach 335.5 ps at ss and
221.3 ps at tt, which no limit bounds.

The 102 spare flops have their clock pins tied low and are on no tree.

The ``core_clk`` pin stands on the north edge, and the root buffer of the
tree is placed beside it. The tree's sink clusters span 80 um, the setting
of every ``dfb`` layout so far. The port budgets count from the mean
arrival.
``dfb32`` clusters its sinks over 160 um, which gave a spread of 0.322 ns in
a trial on the placement of release 1.2 and 0.32 ns less setup slack at
11.111 ns (run 021). That setting is not used for ``dfb``.

``core_rst_n`` and ``apb_presetn`` are asserted asynchronously and released
through a synchronizer in each domain. The APB slave's synchronizer of the
core reset is the one flop pair that ``apb_presetn`` clears directly, so
that it samples ``core_rst_n`` while the slave leaves reset (specification,
section 3.2). Each reset must be held low for at least six ``apb_pclk``
cycles (240 ns) with both clocks running. ``test_mode`` is static: 0 in
mission operation and 1 throughout a test, where it bypasses the reset
synchronizers so that the reset pins drive the flops directly.

5 Port Timing
=============

The port budgets of the specification are given below, for both grades.
They count from the mean clock arrival at the block's registers, and the
block meets them at all three corners with a buf_4 driver and 20 fF loads.

===================  ===========  ================================
Ports                Clock        Budget
===================  ===========  ================================
``smp_*``            core_clk     input delay at most 4.7 ns
``cel_*``            core_clk     output delay at most 6.7 ns
``apb_*``            apb_pclk     input and output delay 18 ns
``scan_*``           either       40% of the period
===================  ===========  ================================

The sample registers and the cell registers stand in strips along the west
and east core edges, at most 81 um from their pins, so the port timing does
not follow the placement inside the block. Every ``cel_*`` output and every
APB output is driven from a flop through its output buffer.

6 Test
======

The block has eight scan chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0
to 6 hold the core_clk flops (1,055 to 1,056 flops each) and chain 7 holds
the 86 apb_pclk flops. Each chain's ``scan_in`` and ``scan_out`` pins stand
on the north edge above its first and last flop, at the x positions given
below in um, so they are spread along the north edge.

=======  ============  =============
Chain    ``scan_in``   ``scan_out``
=======  ============  =============
0        169.97        523.71
1        735.77        846.17
2        968.99        1061.91
3        1060.99       1146.55
4        1294.67       1404.61
5        1633.69       1922.11
6        2214.21       2215.13
7        1060.07       1141.03
=======  ============  =============

In shift and capture modes both clocks come from the tester at 50 ns.
``scan_en`` reaches every scan flop and every clock gate's test enable,
through its own buffer tree.

7 Levels
========

The engineering revision B0 is the flow's layout of the RTL (``make gds``),
signed off at 75 MHz as ``dfb`` and at 90 MHz as ``dfb-90``. The flight
revision is an ECO on the database of B0 (``make eco``), with hold timed at
60 ps of uncertainty and transitions held to 1.0 ns. It adds 26 buffers,
resizes 30 cells and moves 7, and changes no logic, clock tree, SRAM, flop,
spare cell or pin, so the pins and the outline of all three levels are the
same. The differences are listed in the next table (run 030).

==================================  ==================  ==================  ==================
Figure                              dfb                 dfb-90              dfb-flight
==================================  ==================  ==================  ==================
Core clock period                   13.333 ns           11.111 ns           13.333 ns
Hold uncertainty, transition limit  40 ps, 1.5 ns       40 ps, 1.5 ns       60 ps, 1.0 ns
Standard-cell area                  489,672 um2         489,672 um2         489,830 um2
Setup WNS at ss                     +3.318 ns           +1.947 ns           +3.314 ns
Hold WNS at ff                      +0.143 ns           +0.143 ns           +0.123 ns
Largest transition at ss            0.988 ns            0.988 ns            0.800 ns
Worst SRAM input transition at ss   0.473 ns            0.473 ns            0.419 ns
Power on the workload               116.7 mW            138.9 mW            116.7 mW
IR drop, worse rail                 0.268%              0.320%              0.268%
Constraints                         ``dfb_<mode>.sdc``  ``dfb_<mode>.sdc``  ``dfb_<mode>.sdc``,
                                                        at 11.111 ns        flight figures
==================================  ==================  ==================  ==================

The worst setup path of each level and mode at ss is given in the next
table, from the sign-off reports of run 030. The required time of a
crossing path is its 11.1 ns bound less the endpoint's setup time and the
setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 12 16 40 20 12

   * - Level
     - Mode
     - Start and end
     - Group
     - Slack (ns)
   * - dfb
     - func, shift, capture
     - ``u_apb.req_addr[8]`` (apb_pclk) to ``u_regs.status_sticky[5]``
       (core_clk), arrival 7.080 ns against 10.398 ns
     - path delay, ``set_max_delay`` 11.1 ns
     - +3.318
   * - dfb-90
     - func
     - ``u_fft.g_stage[1].u_stage.g_rotate.cosine[2]`` to
       ``u_im_cos.partial_low[26]`` of the same rotation
     - core_clk, 11.111 ns
     - +1.947
   * - dfb-90
     - shift, capture
     - as dfb
     - as dfb
     - +3.318
   * - dfb-flight
     - func, shift, capture
     - as dfb, arrival 7.083 ns
     - as dfb
     - +3.314
   * - dfb32
     - func, shift, capture
     - ``u_dfb.u_apb.req_addr[4]`` to ``u_dfb.u_regs.memory[1]``, arrival
       7.848 ns against 10.656 ns
     - as dfb
     - +2.809

The 11.1 ns bound of the crossings between the two clocks
(``constraints/dfb.sdc``) holds in every mode, so the APB write of STATUS
sets ``dfb`` and ``dfb-flight`` in all three modes and ``dfb-90`` in shift
and capture. Behind it, the worst ``core_clk`` path of ``dfb`` and
``dfb-flight`` in func mode is the half-cycle read of ``u_sig1`` at
+3.583 ns, and that of ``dfb32`` the half-cycle read of ``u_coef`` at
+4.009 ns.

The view check holds the die, the DEF pins and the LEF pin shapes of the
flight revision equal to those of the engineering revision. The antenna
figures of a few input pins can differ where the ECO resized the cell
behind the pin, so each revision's own LEF must be used.

8 Spare Cells
=============

Layout B0 carries 612 spare cells and 51 tie cells in 33 clusters for
metal-only changes after tape-out, and no change uses any of them. The
flight revision and the 90 MHz grade hold the same cells in the same
places. The kinds are given in the next table (``make spare-report``,
run 030).

======  ===========================  =====  ====  ===========  ===================
Kind    Cell                         Count  Used  Free area    Farthest register
                                                  (um2)        (um)
======  ===========================  =====  ====  ===========  ===================
dff     sky130_fd_sc_hd__sdfrtp_1      102     0       3190.6  168.8
nand2   sky130_fd_sc_hd__nand2_1       102     0        382.9  183.5
nor2    sky130_fd_sc_hd__nor2_1        102     0        382.9  184.3
inv     sky130_fd_sc_hd__inv_2         102     0        382.9  185.0
aoi21   sky130_fd_sc_hd__a21oi_1        51     0        255.2  179.5
oai21   sky130_fd_sc_hd__o21ai_1        51     0        255.2  178.4
mux2    sky130_fd_sc_hd__mux2_1         51     0        574.3  179.7
buf     sky130_fd_sc_hd__buf_8          51     0        765.7  174.9
tie     sky130_fd_sc_hd__conb_1         51     0        191.4  -
======  ===========================  =====  ====  ===========  ===================

The last column is the largest distance from any register of the design to
the nearest spare of that kind. The spares and ties take 6,381.1 um2, 1.30%
of the standard-cell area and 0.18% of the core outside the SRAMs. A
cluster holds one to three sets of twelve spares and a tie cell per set.
Every input of a free spare, clock and reset pins included, is on the low
output of its tie cell, so the free spare flops stay in reset and off the
clock trees, and every output of a free spare is open. The names are
``spare_c<cluster>_<kind>_<index>``, the ties ``spare_c<cluster>_tie_<index>``
on nets ``spare_c<cluster>_lo_<index>``.

A change that uses spares lists them in a ``.used`` file, one name a line
with its use. The spare report, the floorplan check, the clock report, the
hold-share check and the scan chain tracer read that list
(``SPARES_USED``). A listed spare is a design cell: it must drive a load and
have an input off its tie net, and a listed flop must be on a scan chain
and on the clock tree. An unlisted spare is held to the free rules above,
and any disagreement between the list and the layout fails the check. The
hand-off results of each level list the inventory, the reach and the area
share, and ``build/spares/`` holds the report by cluster. The clusters are
marked on the placement in the next figure (``make doc/spares.png``).

.. image:: spares.png
   :width: 800
   :alt: spare-cell clusters of dfb

The metal-only stage that wires a change on the spares keeps each changed
net's base wire, routes only new connections on met1 to met3, and stops on
a moved cell, a routing violation, an antenna diode or pruning above met3.
It made revision A1 of release 1.4 and runs at commit a735f9e
(``make eco-metal``), outside the build of this release.

9 Derivative dfb32
==================

``dfb32`` is a second hard macro from the same RTL at N = 32 (specification,
section 17). It measures 2,767.87 um by 1,729.92 um and carries nine
256x32 SRAM macros. Its pins have the names, sides, layers and budgets of
``dfb``, its supply is on met5 as in ``dfb``, and its GDS top cell is
``dfb32``, so both blocks can stand in one library. ``make handoff`` writes
its views to ``build/handoff/dfb32/`` under the names of section 2 with
``dfb32`` in place of ``dfb``. The level has no spare in use and no flight
revision. Its routed layout is shown below without
the supply grid (``make doc/dfb32_layout.png``, run 030). The table is
stacked on the north-west filter macro, the spine runs between the two
rows, and the samples enter at the middle of the west edge.

.. image:: dfb32_layout.png
   :width: 640
   :alt: routed layout of dfb32

Where the derivative differs at its pins and registers is listed in the
next table.

==============================  ==========================  ==========================
Item                            ``dfb``                     ``dfb32``
==============================  ==========================  ==========================
PARAMS                          64                          32
Spectrum interval               64 clocks                   32 clocks
Readout of one integration      384 words                   192 words
``cel_bin``                     0 to 63                     0 to 31, bit 5 low
Flag spacing                    512 clocks                  256 clocks
Coefficient set 1 (APB)         0xA00 to 0xBFC              0x900 to 0x9FC
Front-end gap between pulses    128 clocks                  64 clocks
Netlist names                   ``u_regs.*`` and so on      ``u_dfb.u_regs.*``
==============================  ==========================  ==========================

The core clock tree of ``dfb32`` clusters its sinks over 160 um, where
``dfb`` uses 80 um (section 4). Its insertion and spread at each corner are
given in the next table (``make clock-report LEVEL=dfb32``, run 030).

============  ==================  ==================  ==================
Corner        Mean arrival        Spread              Clock-pin slew
============  ==================  ==================  ==================
ss_100C_1v60  3.919 ns            0.476 ns            194.7 ps
tt_025C_1v80  2.172 ns            0.302 ns            127.0 ps
ff_n40C_1v95  1.447 ns            0.205 ns            90.4 ps
============  ==================  ==================  ==================

The spread at ss is 0.476 ns against 0.355 ns in ``dfb``, and the worst
clock pin is the clock of an SRAM (``u_dfb.u_hist0.u_macro/clk1``). The port
budgets
count from the mean arrival, as in section 5. The eight chains are 826 or
827 flops on chains 0 to 6 and 86 APB flops on chain 7.
