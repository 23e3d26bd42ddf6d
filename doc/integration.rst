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
east edge, and APB, clocks, resets and scan are on the north edge.

The block holds filler cells but no metal fill, and its metal density was
not checked. The kit's density rules apply to windows of the finished die,
so the chip's fill step must cover the block's area too.

2 Views
=======

``make handoff`` writes one folder for each revision, ``build/handoff/dfb/``
for the engineering revision and ``build/handoff/dfb-flight/`` for the
flight revision. Both hold the files listed below under the same names.
Each timing view is written in a session that has only its own corner's
libraries loaded, from the revision's mission constraints without driving
cells.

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
block's IR-drop analysis assumes. The block's own static drop is 0.265% of
the supply on the workload (4.77 mV on VDD, 4.75 mV on VSS) in both
revisions (run 009), measured with ideal supplies at the pins. The figure
rests on the SRAMs' typical power views and is an estimate. The chip's share of the 3% budget is therefore the budget less
the block's figure.

Routing over the block on met5 is blocked by the straps. The block uses
met1 to met5 for signals, so the chip must not route across it.

4 Clocks and Resets
===================

``core_clk`` (13.333 ns) and ``apb_pclk`` (40 ns) are asynchronous, and each
has its own tree inside the block. Their insertion delays at each corner
are given below (``make clock-report``, run 009). The flight ECO leaves the
clock tree as it is, and the sign-off of each revision gives the same mean
arrivals within 1 ps (``results.rst`` of each hand-off folder). The chip's
clock tree should balance against these figures at the block's clock pins.

==========  =============  ============  ==============  ============
Clock       Corner         Mean (ns)     Spread (ns)     Sinks
==========  =============  ============  ==============  ============
core_clk    ss_100C_1v60   4.569         4.391 to 4.679  7,387 flops
core_clk    ss_100C_1v60   4.543         4.406 to 4.737  18 SRAM pins
apb_pclk    ss_100C_1v60   0.830         0.821 to 0.839  86 flops
core_clk    tt_025C_1v80   2.519         2.420 to 2.578  7,387 flops
apb_pclk    tt_025C_1v80   0.460         0.453 to 0.467  86 flops
core_clk    ff_n40C_1v95   1.681         1.610 to 1.723  7,387 flops
apb_pclk    ff_n40C_1v95   0.311         0.305 to 0.316  86 flops
==========  =============  ============  ==============  ============

``core_rst_n`` and ``apb_presetn`` are asserted asynchronously and released
through a synchronizer in each domain. Each must be held low for at least
six ``apb_pclk`` cycles (240 ns). ``test_mode`` is static: 0 in mission
operation and 1 throughout a test, where it bypasses the reset
synchronizers so that the reset pins drive the flops directly.

5 Port Timing
=============

The port budgets of the specification are given below. They count from the
mean clock arrival at the block's registers, and the block meets them at
all three corners with a buf_4 driver and 20 fF loads.

===================  ===========  ================================
Ports                Clock        Budget
===================  ===========  ================================
``smp_*``            core_clk     input delay at most 4.7 ns
``cel_*``            core_clk     output delay at most 6.7 ns
``apb_*``            apb_pclk     input and output delay 18 ns
``scan_*``           either       40% of the period
===================  ===========  ================================

Every ``cel_*`` output and every APB output is driven straight from a flop.

6 Test
======

The block has eight scan chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0
to 6 hold the core_clk flops (1,055 to 1,056 flops each) and chain 7 holds
the 86 apb_pclk flops. In shift and capture modes both clocks come from the
tester at 50 ns. ``scan_en`` reaches every scan flop and every clock gate's
test enable, through its own buffer tree.

7 Revisions
===========

The engineering revision is the signed-off base layout (``make finish``).
The flight revision is an ECO on that database (``make eco``), with hold
timed at 60 ps of uncertainty and transitions held to 1.0 ns. It adds 14
buffers and resizes 13 cells on nets that broke the 1.0 ns limit, and
changes no logic, clock tree, SRAM, flop or pin, so the pins and the
outline of the two revisions are the same. The differences are listed in
the next table (run 009).

==================================  ====================  ====================
Figure                              dfb                   dfb-flight
==================================  ====================  ====================
Hold uncertainty, transition limit  40 ps, 1.5 ns         60 ps, 1.0 ns
Standard-cell area                  449,833 um2           449,938 um2
Setup WNS at ss                     +1.297 ns             +1.297 ns
Hold WNS at ff                      +0.138 ns             +0.083 ns
Worst transition at ss              0.426 ns              0.426 ns
IR drop VDD / VSS                   0.265% / 0.264%       0.265% / 0.264%
Constraints                         ``dfb_<mode>.sdc``    ``dfb_<mode>.sdc``,
                                                          flight figures
==================================  ====================  ====================

The view check holds the die, the DEF pins and the LEF pin shapes of the
flight revision equal to those of the engineering revision. The antenna
figures of a few input pins differ, where the ECO resized the cell behind
the pin, so each revision's own LEF must be used.
