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
engineering revision is A1, which is the base layout A0 of release 1.2 with
STATUS.saturated added in metal only (section 10). Layout A1 serves two
speed grades, 75 MHz (``dfb``) and 90 MHz (``dfb-90``), and the flight
revision (``dfb-flight``) is an ECO of it at 75 MHz. The derivative
``dfb32``, the same RTL at 32 channels with a layout of its own, is
described in section 11.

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

The folder of ``dfb`` also holds ``change/``, with the metal-only change
that makes A1 from A0 (``saturated.tcl``), its lists of used spares and of
touched registers, the record of the base (``base.txt``), the mask
comparison (``masks.log``), the wire and vias added and removed per layer
(``wire_change.rpt``), the stage's log (``eco_metal.log``) and its timing
read in func and shift mode (``eco_metal_timing_<mode>.log``). The flight folder also holds the ECO script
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
run 025, on layout A1), and they are the same for all three levels. The flight ECO leaves the
clock tree as it is, and the sign-off of each revision gives the same mean
arrivals within 1 ps (``results.rst`` of each hand-off folder). The chip's
clock tree should balance against these figures at the block's clock pins.

==========  =============  ============  ==============  ============
Clock       Corner         Mean (ns)     Spread (ns)     Sinks
==========  =============  ============  ==============  ============
core_clk    ss_100C_1v60   4.662         4.458 to 4.926  7,388 flops
core_clk    ss_100C_1v60   4.672         4.429 to 4.889  18 SRAM pins
apb_pclk    ss_100C_1v60   0.940         0.936 to 0.944  86 flops
core_clk    tt_025C_1v80   2.584         2.476 to 2.711  7,388 flops
apb_pclk    tt_025C_1v80   0.528         0.524 to 0.531  86 flops
core_clk    ff_n40C_1v95   1.726         1.649 to 1.814  7,388 flops
apb_pclk    ff_n40C_1v95   0.358         0.355 to 0.361  86 flops
==========  =============  ============  ==============  ============

The 108 spare flops have their clock pins tied low and are on no tree,
except the one that revision A1 uses (section 10), which joins the leaf
``clknet_leaf_126_core_clk`` beside the other STATUS flops.

The ``core_clk`` pin stands on the north edge at (1311.2, 1901.0) um, and
the root buffer of the tree is placed beside it. One 863 um net carries the
clock south to the first branch at (1434.3, 1143.8) um, which accounts for
0.35 ns of every arrival at ss. The tree then runs 13 to 15 buffer and gate
levels down to the registers. The spread at ss is regional, as the next
table shows (sinks, mean and latest arrival in ns at ss_100C_1v60, on the
base layout, run 021).

==============  ================  ================  ================  ================
Row of the die  x 0 to 760 um     760 to 1521 um    1521 to 2281 um   2281 to 3042 um
==============  ================  ================  ================  ================
North           239, 4.772,       553, 4.717,       58, 4.628,        194, 4.578,
                4.883             4.924             4.690             4.647
Middle          1358, 4.759,      3322, 4.632,      1297, 4.603,      338, 4.606,
                4.796             4.784             4.699             4.680
South           21, 4.786, 4.791  7, 4.721, 4.721   none              none
==============  ================  ================  ================  ================

The latest registers are the configuration registers of ``u_regs`` (up to
4.924 ns) and those of ``u_pfb``, ``u_table``, ``u_mix`` and ``u_coef`` in
the north-west, which share one branch of the tree. The tree builder split
the sinks at x = 1150 um and placed the branch points of the west half at
that half's centroid, west of ``u_regs``, so their clock runs about 530 um
west, 314 um north and 931 um back east, through two more levels than in
release 1.1, which split at x = 1935 um. Routing then made that deeper
branch 0.14 ns later than the builder's estimate. The earliest sinks are
the signal SRAM clock pins and ``u_seq`` at 4.43 to 4.46 ns. The sample
registers on the west edge arrive at 4.675 to 4.684 ns and the readout,
which drives the east cell pins, at 4.518 to 4.712 ns. The port budgets
count from the mean arrival.

The base layout keeps this tree, because a metal-only change must leave it
as it is. A new full layout would let the tree's sink clusters span 160 um
instead of 80 um, so that each ``u_regs`` gate drives two leaves over
75 um. In a trial on the same placement that gave a spread of 0.322 ns and
a mean of 4.901 ns at ss, for 0.32 ns less setup slack at 11.111 ns, but it
was not signed off (run 021).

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

In shift and capture modes both clocks come from the tester at 50 ns.
``scan_en`` reaches every scan flop and every clock gate's test enable,
through its own buffer tree.

7 Levels
========

The engineering revision A1 is the base layout A0 (``make base``) with the
metal-only change of section 10 (``make eco-metal``), signed off at 75 MHz
as ``dfb`` and at 90 MHz as ``dfb-90``. The flight revision is an ECO on the
database of A1 (``make eco``), with hold timed at 60 ps of uncertainty and
transitions held to 1.0 ns. It adds 125 buffers, resizes 44 cells and
moves 9, and changes no logic, clock tree, SRAM, flop, spare cell or
pin, so the pins and the outline of all three levels are the same. The
differences are listed in the next table (run 025).

==================================  ==================  ==================  ==================
Figure                              dfb                 dfb-90              dfb-flight
==================================  ==================  ==================  ==================
Core clock period                   13.333 ns           11.111 ns           13.333 ns
Hold uncertainty, transition limit  40 ps, 1.5 ns       40 ps, 1.5 ns       60 ps, 1.0 ns
Standard-cell area                  486,373 um2         486,373 um2         486,945 um2
Setup WNS at ss                     +3.384 ns           +1.407 ns           +3.526 ns
Hold WNS at ff                      +0.132 ns           +0.132 ns           +0.113 ns
Largest transition at ss            1.047 ns            1.047 ns            0.857 ns
Worst SRAM input transition at ss   0.437 ns            0.437 ns            0.437 ns
Power on the workload               116.5 mW            138.6 mW            116.5 mW
IR drop, worse rail                 0.270%              0.323%              0.270%
Constraints                         ``dfb_<mode>.sdc``  ``dfb_<mode>.sdc``  ``dfb_<mode>.sdc``,
                                                        at 11.111 ns        flight figures
==================================  ==================  ==================  ==================

Setup at ss is set by four paths, and the change of section 10 lies on
three of them. The worst setup path of each level and mode at ss is given in
the next table, from the sign-off reports of run 025, with the release 1.2
figure of run 019. The change's share is the delay of its spare cells on
the path, each counted with the wire into it, against the data path from
the launching pin to the endpoint.

.. list-table::
   :header-rows: 1
   :widths: 10 9 27 18 12 24

   * - Level
     - Mode
     - Start and end
     - Group, required time
     - Slack 1.2, 1.3 (ns)
     - Change's cells, share
   * - dfb
     - func
     - ``u_apb.req_addr[7]`` (apb_pclk) to ``u_regs.ack_rdata[5]``
       (core_clk)
     - path delay, ``set_max_delay`` 11.1 ns from apb_pclk to core_clk
     - +3.526, +3.384
     - ``spare_c06_nand2_1`` and ``spare_c15_mux2_0``, 2.531 of 7.431 ns
       (34%)
   * - dfb
     - shift
     - as func
     - as func
     - +4.233, +3.384
     - as func
   * - dfb
     - capture
     - as func
     - as func
     - +4.233, +3.384
     - as func
   * - dfb-90
     - func
     - ``u_acc.old_high_4[0]`` to ``spare_c06_dff_0`` (STATUS.saturated)
     - core_clk, rising edge at 11.111 ns
     - +2.080, +1.407
     - ``spare_c07_aoi21_0``, ``nand2_2`` and ``buf_1``,
       ``spare_c06_buf_0``, ``aoi21_0`` and ``inv_0``, 1.764 of 8.435 ns
       (21%)
   * - dfb-90
     - shift
     - as dfb
     - as dfb
     - +4.233, +3.384
     - as dfb
   * - dfb-90
     - capture
     - as dfb
     - as dfb
     - +4.233, +3.384
     - as dfb
   * - dfb-flight
     - func
     - ``u_sig1.u_macro`` (read port, falling edge) to
       ``u_sig1.rd_rdata[1]``
     - core_clk, rising edge at 13.333 ns
     - +3.525, +3.526
     - none, 0 of 2.042 ns
   * - dfb-flight
     - shift
     - ``u_apb.req_addr[7]`` to ``u_regs.ack_rdata[5]``, through ``_00889_``
     - as dfb
     - +4.234, +3.773
     - ``spare_c15_mux2_0``, 1.268 of 7.042 ns (18%)
   * - dfb-flight
     - capture
     - as shift
     - as dfb
     - +4.234, +3.773
     - as shift

The 11.1 ns bound of the crossings between the two clocks
(``constraints/dfb.sdc``) holds in every mode, so the APB read of STATUS
bit 5 sets ``dfb`` in all three modes and ``dfb-90`` in shift and capture.
It runs from the APB request register through the STATUS read select
``_00822_``, which the change loads (nor2_1 ``_33979_``, 0.862 ns), and
through the change's nand2 and mux2 (nets ``saturated_read_n`` and
``saturated_read_term``) into ``ack_rdata[5]``. Behind it, the worst
core_clk path of ``dfb`` in func mode is the half-cycle read of ``u_sig1``
at +3.526 ns, and the next crossing path reads +4.227 ns, into
``ack_rdata[3]``.

In func mode of ``dfb-90`` the accumulator's sum limit ``_03617_``
(``high_sum[15]``) reaches the new register through six spares (nets
``saturated_accumulator_n`` to ``saturated_next``), with the 1.2 mm event
wire between the two buf_8 on the path. The grade's next path, +2.008 ns
from ``u_rd.difference_low[24]`` to ``u_rd.cel_data[25]``, also runs
through a net that the change loads. It is the readout's clamp ``_01359_``
(``word_clamp``), whose wire grew from 2.5 to 208.6 um and whose transition
at ss rose from 0.149 to 0.706 ns in the stage's timing read. A path of the
FFT rotations of stage 2 follows at +2.079 ns. The flight ECO resized
``_33979_`` to a nor2_2, so the flight revision's crossing figure moves to
the INTEGRATIONS term of ``ack_rdata[5]`` (``_00889_``) and the same mux2.

The view check holds the die, the DEF pins and the LEF pin shapes of the
flight revision equal to those of the engineering revision. The antenna
figures of a few input pins differ, where the ECO resized the cell behind
the pin, so each revision's own LEF must be used.

8 Spare Cells
=============

The base layout A0 carries 648 spare cells in 33 clusters for metal-only
changes after tape-out, and revision A1 uses 13 of them (section 10). The
flight revision and the 90 MHz grade hold the same cells in the same
places. The kinds are given in the next table, with the spares that A1
uses and leaves free (``make spare-report``, run 025).

======  ===========================  =====  ====  ====  ===========  ===================
Kind    Cell                         Count  Used  Free  Free area    Farthest register
                                                        (um2)        (um)
======  ===========================  =====  ====  ====  ===========  ===================
dff     sky130_fd_sc_hd__sdfrtp_1      108     1   107       3347.0  164.4
nand2   sky130_fd_sc_hd__nand2_1       108     4   104        390.4  159.8
nor2    sky130_fd_sc_hd__nor2_1        108     0   108        405.4  158.6
inv     sky130_fd_sc_hd__inv_2         108     1   107        401.6  157.6
aoi21   sky130_fd_sc_hd__a21oi_1        54     2    52        260.2  162.8
oai21   sky130_fd_sc_hd__o21ai_1        54     0    54        270.3  161.6
mux2    sky130_fd_sc_hd__mux2_1         54     2    52        585.6  164.6
buf     sky130_fd_sc_hd__buf_8          54     3    51        765.7  165.6
tie     sky130_fd_sc_hd__conb_1         54     0    54        202.7  -
======  ===========================  =====  ====  ====  ===========  ===================

The last column is the largest distance from any register of the design to
the nearest spare of that kind, used or free. The spares and ties of A0
take 6,756.5 um2, 1.39% of the standard-cell area and 0.12% of the core,
so utilization is 46.8% with them and 46.7% without (sign-off's figure,
cells and macros over the core). A cluster holds one to four sets of
twelve spares and a tie cell per set. Every input of a free spare, clock
and reset pins included, is on the low output of its tie cell, so the free
spare flops stay in reset and off the clock trees, and every output of a
free spare is open. The names are ``spare_c<cluster>_<kind>_<index>``, the
ties ``spare_c<cluster>_tie_<index>`` on nets ``spare_c<cluster>_lo_<index>``.

The spares that a change uses are listed in its ``.used`` file beside the
change file, one name a line with its use. The spare report, the
floorplan check, the clock report, the hold-share check and the scan chain
tracer read that list (``SPARES_USED``). A listed spare is a design cell:
it must drive a load and have an input off its tie net, and a listed flop
must be on a scan chain and on the clock tree. An unlisted spare is held to
the free rules above, and any disagreement between the list and the layout
fails the check. The hand-off results of each level list the inventory,
the used spares, the reach and the area share, and ``build/spares/`` holds
the report by cluster. The clusters are marked on the placement in the next
figure (``make doc/spares.png``), with the used spares in green.

.. image:: spares.png
   :width: 800
   :alt: spare-cell clusters of dfb

A change is made with ``make eco-metal ECO_CHANGE=eco/metal/NAME.tcl`` on
the rebuilt base (section 9). Each changed net keeps the part of its base
wire that still joins its kept pins, and only the new connections are
routed, on met1 to met3, so a net routed on met4 or met5 can take a new
load without a change to those masks. The stage stops if a change moves a
cell, if the route leaves a violation or needs an antenna diode, or if
pruning a net would remove a shape above met3. It then prints the timing
read of every changed net, and ``make eco-metal-masks`` lists the masks
that changed (run 020).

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

``make signoff`` runs ``make base`` when ``build/base`` holds no rebuilt
base, and the metal-only change starts from that rebuilt DEF and GDS.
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

The base A0 of revision A1 is given in the next table. It was recorded
from a build of commit 694047e, whose flow the release build of run 019
(commit cf43097) shares and whose two files it reproduced. ``make base`` in
a fresh clone rebuilt it with both files equal (run 019), and so did the
release builds of runs 024 and 025.

=================================  ==========================================
Figure                             Base A0
=================================  ==========================================
Commit                             694047e6cdc350996cc3ebede435d59ade95a2e3
DEF SHA-256                        e096315573f5bf1f...bbf2b4ed
GDS SHA-256                        a7e2860e1b88b070...16bf7b6c
Spare cells and clusters           648 spares, 54 tie cells, 33 clusters
Rebuild time of ``make base``      3 min 14 s on three CPUs (run 019)
=================================  ==========================================

The change starts from ``build/base/build/flow/11_finish.def``, copied to
``build/eco_metal/base.def``. The sign-off configurations of ``dfb`` and
``dfb-90`` name that copy as the start of their ``[frozen]`` check, with
``base_layers``, ``pins`` and ``outline`` kept and the met4, via3, via4 and
met5 layers held, so that any cell that is added, moved or resized, and any
change above met3, fails sign-off. The RTL of A1 is the committed RTL,
which carries the change, and the base's RTL and scripts stay in its
commit, from which ``make base`` rebuilds them.

10 Revision A1: STATUS.saturated
================================

Revision A1 adds STATUS bit 5, ``saturated``, which records that the
detector, the accumulator or the readout clamped a value (specification,
sections 5.4 to 5.6 and 16). The change is wired on 13 spare cells of A0
by ``eco/metal/saturated.tcl``, and ``eco/metal/saturated.used`` lists
them. Each event is taken from the net where the base netlist already
decides that limit, and each such net was matched to its RTL expression by
simulating its cone. The spares are listed in the next table.

==========  ========================  ==============================================
Cluster     Spares                    Function
==========  ========================  ==============================================
c07         mux2_0, aoi21_0           detector limit on a valid bin (``valid_2``),
                                      accumulator limit on a written sum
                                      (``valid_4``), combined active low
c03         nand2_0, buf_0            readout limit on a sent word (``pipe_valid[4]``),
                                      driven 370 um to c07
c07         nand2_2, buf_1            any event, driven 1.2 mm to c06
c06         buf_0, nand2_0, aoi21_0,  event receiver, write of 1 to bit 5, next
            inv_0, dff_0, nand2_1     state, the register ``u_regs.status_sticky[5]``
                                      and the STATUS read term
c15         mux2_0                    the INTEGRATIONS term of ``ack_rdata[5]``
                                      gated by the STATUS term
==========  ========================  ==============================================

Cluster c07 lies between the detector's limit and the accumulator's valid
flops, c03 beside the readout's last pipeline stage, c06 among the STATUS
flops and c15 beside ``ack_rdata[5]``. The event crosses the die between
two buf_8 spares, because a 1.2 mm wire on met1 to met3 into one small gate
breaks the antenna ratio. The new flop is clocked from the leaf
``clknet_leaf_126_core_clk`` of the other STATUS flops, reset from their
reset net and stitched into scan chain 2 between ``status_sticky[1]`` and
``status_sticky[4]``, which grows from 1055 to 1056 flops, so the core
chains stay within one flop of each other.

The change changes 40 nets: 19 existing nets keep their base wire and gain
or lose a branch, 13 new nets connect the spares, and the met1 of 8 nets
that ran across a spare input was cut and joined again. Every new pin
joins its net's kept wire on met2. The wire and vias
added and removed are given in the next table (``wire_change.rpt`` of the
hand-off, run 025). li1 and every layer from via3 up are unchanged
(``make eco-metal-masks``).

=====  ==========  ============
Layer  Added       Removed
=====  ==========  ============
met1   38.0 um     132.0 um
met2   1132.6 um   3.1 um
met3   2255.6 um   0
mcon   41 cuts     28 cuts
via    70 cuts     12 cuts
via2   156 cuts    0
=====  ==========  ============

The leaf that the new flop joins is given before and after in the next
table (``make clock-leaf-base`` and ``make clock-leaf``, run 025).

=================================  ==============  ==============
Figure at ``clknet_leaf_126``      A0              A1
=================================  ==============  ==============
Load pins                          6               7
Load at ss, pins and wire          24.55 fF        29.51 fF
Wire                               66.3 um         74.4 um
Output slew at ss                  94.3 ps         106.4 ps
Late arrival at ss                 4.713 ns        4.726 ns
Late arrival at ff                 1.739 ns        1.744 ns
=================================  ==============  ==============

11 Derivative dfb32
===================

``dfb32`` is a second hard macro from the same RTL at N = 32 (specification,
section 17). It measures 2,767.87 um by 1,729.92 um and carries nine
256x32 SRAM macros. Its pins have the names, sides, layers and budgets of
``dfb``, its supply is on met5 as in ``dfb``, and its GDS top cell is
``dfb32``, so both blocks can stand in one library. ``make handoff`` writes
its views to ``build/handoff/dfb32/`` under the names of section 2 with
``dfb32`` in place of ``dfb``. The level has no metal-only change, no spare
in use and no flight revision. Its routed layout is shown below without
the supply grid (``make doc/dfb32_layout.png``, run 027). The table is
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
given in the next table (``make clock-report LEVEL=dfb32``, run 027).

============  ==================  ==================  ==================
Corner        Mean arrival        Spread              Clock-pin slew
============  ==================  ==================  ==================
ss_100C_1v60  4.166 ns            0.340 ns            145.6 ps
tt_025C_1v80  2.319 ns            0.205 ns            88.4 ps
ff_n40C_1v95  1.549 ns            0.143 ns            64.8 ps
============  ==================  ==================  ==================

The spread at ss is 0.340 ns against 0.47 ns in ``dfb``. The port budgets
count from the mean arrival, as in section 5. The eight chains are 826 or
827 flops on chains 0 to 6 and 86 APB flops on chain 7.
