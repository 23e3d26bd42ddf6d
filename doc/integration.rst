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
east edge, and APB, clocks, resets and scan are on the north edge. One
layout serves two speed grades, 75 MHz (``dfb``) and 90 MHz (``dfb-90``),
and the flight revision (``dfb-flight``) is an ECO of it at 75 MHz.

The block holds filler cells but no metal fill, and its metal density was
not checked. The kit's density rules apply to windows of the finished die,
so the chip's fill step must cover the block's area too.

2 Views
=======

``make handoff`` writes one folder for each level, ``build/handoff/dfb/``
for the engineering revision, ``build/handoff/dfb-90/`` for the 90 MHz grade
and ``build/handoff/dfb-flight/`` for the flight revision. The folders of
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

The flight folder also holds the ECO script (``eco_flight.tcl``) and the
result of the equivalence check of its netlist against the RTL. The SDC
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
workload is 0.270% of the supply at 75 MHz (4.86 mV on VDD, 4.84 mV on VSS)
and 0.322% in the 90 MHz grade with 6 mW per SRAM (5.80 mV and 5.78 mV),
measured with ideal supplies at the pins (run 019). The figures rest on the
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
run 019), and they are the same for all three levels. The flight ECO leaves the
clock tree as it is, and the sign-off of each revision gives the same mean
arrivals within 1 ps (``results.rst`` of each hand-off folder). The chip's
clock tree should balance against these figures at the block's clock pins.

==========  =============  ============  ==============  ============
Clock       Corner         Mean (ns)     Spread (ns)     Sinks
==========  =============  ============  ==============  ============
core_clk    ss_100C_1v60   4.661         4.455 to 4.925  7,387 flops
core_clk    ss_100C_1v60   4.672         4.428 to 4.889  18 SRAM pins
apb_pclk    ss_100C_1v60   0.940         0.936 to 0.944  86 flops
core_clk    tt_025C_1v80   2.583         2.474 to 2.711  7,387 flops
apb_pclk    tt_025C_1v80   0.528         0.524 to 0.531  86 flops
core_clk    ff_n40C_1v95   1.726         1.648 to 1.814  7,387 flops
apb_pclk    ff_n40C_1v95   0.358         0.355 to 0.361  86 flops
==========  =============  ============  ==============  ============

The 108 spare flops have their clock pins tied low and are on no tree.

``core_rst_n`` and ``apb_presetn`` are asserted asynchronously and released
through a synchronizer in each domain. Each must be held low for at least
six ``apb_pclk`` cycles (240 ns). ``test_mode`` is static: 0 in mission
operation and 1 throughout a test, where it bypasses the reset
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
0        183.31        648.37
1        751.87        882.97
2        1012.69       1061.91
3        1141.03       1150.69
4        1241.31       1425.31
5        1484.19       1833.33
6        2246.87       2439.15
7        1060.99       1141.95
=======  ============  =============

In shift and capture modes both clocks come from the tester at 50 ns. ``scan_en`` reaches every scan flop and every clock gate's
test enable, through its own buffer tree.
7 Levels
========

The engineering revision is the signed-off base layout (``make finish``),
signed off at 75 MHz as ``dfb`` and at 90 MHz as ``dfb-90``. The flight
revision is an ECO on that database (``make eco``), with hold timed at
60 ps of uncertainty and transitions held to 1.0 ns. It adds 127 buffers,
resizes 43 cells and moves 8, and changes no logic, clock tree, SRAM, flop,
spare cell or pin, so the pins and the outline of all three levels are the
same. The differences are listed in the next table (run 019).

==================================  ==================  ==================  ==================
Figure                              dfb                 dfb-90              dfb-flight
==================================  ==================  ==================  ==================
Core clock period                   13.333 ns           11.111 ns           13.333 ns
Hold uncertainty, transition limit  40 ps, 1.5 ns       40 ps, 1.5 ns       60 ps, 1.0 ns
Standard-cell area                  486,373 um2         486,373 um2         486,946 um2
Setup WNS at ss                     +3.526 ns           +2.080 ns           +3.525 ns
Hold WNS at ff                      +0.132 ns           +0.132 ns           +0.113 ns
Largest transition at ss            1.046 ns            1.046 ns            0.800 ns
Worst SRAM input transition at ss   0.437 ns            0.437 ns            0.437 ns
Power on the workload               116.5 mW            138.6 mW            116.5 mW
IR drop VDD / VSS                   0.270% / 0.269%     0.322% / 0.321%     0.270% / 0.269%
Constraints                         ``dfb_<mode>.sdc``  ``dfb_<mode>.sdc``  ``dfb_<mode>.sdc``,
                                                        at 11.111 ns        flight figures
==================================  ==================  ==================  ==================

The view check holds the die, the DEF pins and the LEF pin shapes of the
flight revision equal to those of the engineering revision. The antenna
figures of a few input pins differ, where the ECO resized the cell behind
the pin, so each revision's own LEF must be used.

8 Spare Cells
=============

The engineering revision carries 648 spare cells in 33 clusters for a
metal-only change after tape-out. The flight revision and the 90 MHz grade
hold the same cells in the same places. The kinds are given in the next
table (``make spare-report``, run 019).

======  ===========================  =====  ===========  ===================
Kind    Cell                         Count  Area (um2)   Farthest register
                                                         (um)
======  ===========================  =====  ===========  ===================
dff     sky130_fd_sc_hd__sdfrtp_1      108       3378.2  164.4
nand2   sky130_fd_sc_hd__nand2_1       108        405.4  159.8
nor2    sky130_fd_sc_hd__nor2_1        108        405.4  158.6
inv     sky130_fd_sc_hd__inv_2         108        405.4  157.6
aoi21   sky130_fd_sc_hd__a21oi_1        54        270.3  162.8
oai21   sky130_fd_sc_hd__o21ai_1        54        270.3  161.6
mux2    sky130_fd_sc_hd__mux2_1         54        608.1  164.6
buf     sky130_fd_sc_hd__buf_8          54        810.8  165.6
tie     sky130_fd_sc_hd__conb_1         54        202.7  -
======  ===========================  =====  ===========  ===================

The last column is the largest distance from any register of the design to
the nearest spare of that kind. Spares and ties take 6,756.5 um2, 1.39% of
the standard-cell area and 0.12% of the core, so utilization is 46.8% with
them and 46.7% without (sign-off's figure, cells and macros over the core). A cluster holds one to four sets of twelve spares
and a tie cell per set. Every input of a set, clock and reset pins
included, is on the low output of its tie cell, so the spare flops stay in
reset and off the clock trees, and every output is open. The names are
``spare_c<cluster>_<kind>_<index>``, the ties ``spare_c<cluster>_tie_<index>``
on nets ``spare_c<cluster>_lo_<index>``. The hand-off results of each level
list the inventory, the reach and the area share, and ``build/spares/``
holds the report by cluster. The clusters are marked on the placement in
the next figure (``make doc/spares.png``), numbered as in that report.

.. image:: spares.png
   :width: 800
   :alt: spare-cell clusters of dfb

A change is made with ``make eco-metal ECO_CHANGE=eco/metal/NAME.tcl`` on
the rebuilt base (section 9). The stage routes the changed nets on met1 to
met3 and holds every other wire, and ``make eco-metal-masks`` lists the
masks that changed. A net whose wire reaches met4 or met5 cannot be changed
by it.

9 Base Layout Rebuild
=====================

A metal-only change is made on the base layout exactly as it was released.
The routed database is not committed, so the base is rebuilt from the
committed files when the change is made, and the rebuild must give the
released DEF and GDS byte for byte. ``flow/base.txt`` records the base and
``make base`` rebuilds and compares it. The fields of ``flow/base.txt`` are
listed below.

============  ==============================================================
Field         Contents
============  ==============================================================
``commit``    commit of the base release
``def``       SHA-256 of ``build/flow/11_finish.def``
``gds``       SHA-256 of ``build/flow/dfb.gds``
``tools``     SHA-256 of the output of ``make tool-versions``, the versions
              of the synthesis, layout, simulation and equivalence tools
              (``tools/README.rst``)
``klayout``   KLayout version, which writes the GDS
``openroad``  OpenROAD version, which extracts the wires inside the flow
``kit``       SHA-256 of the kit files that ``make gds`` reads: the sky130hd
              platform, the sky130_fd_sc_hd Liberty and GDS files, the SRAM
              macros and the three extraction rule files of sky130A
============  ==============================================================

``make base-record BASE_COMMIT=<commit>`` writes the file from the release
build of that commit. ``make base`` then runs the following steps, and
stops at the first step that fails.

1. The commit is exported with ``git archive`` into ``build/base/src``,
   whose ``build`` link points to the empty folder ``build/base/build``.
2. The tool versions of that tree and the kit are compared with the file.
   A difference stops the rebuild, because other versions give other files.
3. That tree's own ``make gds`` runs with its own Makefile and settings.
   Only the CPU set (``CPUS``) is handed down.
4. The SHA-256 of the rebuilt DEF and GDS are compared with the file,
   and each difference is printed on a line starting ``FAIL``.

``make base-fails`` shows the comparison failing on a changed GDS hash.
The GDS is written without dates (``scripts/def_to_gds.py``), because
KLayout otherwise dates the library and every structure with the time of
writing, and two streams of the same DEF would then differ.

The rebuild is only exact when nothing outside the commit changes. The
tool versions and the kit must be those of the file, which a replaced or
updated machine may not have. The thread count is part of the committed
flow (8 threads, set in ``flow/setup.tcl`` and in the synthesis script)
and must not be overridden, since exact rebuilds have been made at that
count only. The CPU set may differ from the release build's.

The base of the next change is given in the next table. It was recorded
from a build of commit 694047e, whose flow the release build of run 019
(commit cf43097) shares and whose two files it reproduced. ``make base`` in
a fresh clone rebuilt it with both files equal (run 019).

=================================  ==========================================
Figure                             Base
=================================  ==========================================
Commit                             694047e6cdc350996cc3ebede435d59ade95a2e3
DEF SHA-256                        e096315573f5bf1f...bbf2b4ed
GDS SHA-256                        a7e2860e1b88b070...16bf7b6c
Spare cells and clusters           648 spares, 54 tie cells, 33 clusters
Rebuild time of ``make base``      3 min 14 s on three CPUs
=================================  ==========================================

The change itself starts from ``build/base/build/flow/11_finish.def`` and
the database beside it. It connects spare cells (``make spare-report``
lists them by kind and cluster) and rewires only metal. Its sign-off
configuration names the same DEF as the start of its ``[frozen]`` check,
with ``base_layers``, ``pins``, ``pin_order`` and ``outline`` kept, so
that any cell that is added, moved or resized fails sign-off.
The RTL change is a patch in ``eco/`` that make applies to a copy, so the
base commit still rebuilds the base.
