================================================
DFB Doppler Filter-Bank Processor: Design Review
================================================

1 Results
=========

The architecture plan was reviewed against the requirements before design
work, by reviewers with no part in it, who worked concrete cases through it
and recomputed its budgets. A second review of the corrected plan followed.
Cases R1 to R10 are from the first review and S1 to S5 from the second. Every
fix is part of ``doc/specification.rst`` and ``doc/interface.rst``. The
covering runs are testbench runs of ``tb/dfb_tb.sv``, selected by plusarg, or
floorplan runs recorded in ``runs/``. They are specified here, and their
results are recorded in ``runs/``. The results are given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset held for 10 us during a CTRL write keeps ``apb_pready``
       low for 250 APB cycles, and after the reset the core performs the
       write with OKAY. A TABLE write acknowledged just before a core reset
       is performed twice.
     - serious
     - The core reset is synchronized into the APB domain, and core
       transfers complete at once with ``apb_pslverr`` while it is asserted.
       The core ignores ``req`` after its reset until it has seen it low. A
       write in flight leaves the old or the new word, and each reset lasts
       at least 6 APB cycles.
     - ``+test=core_reset``, ``+test=min_reset`` (core reset starting in
       each APB cycle of a transfer, access in the first cycle after each
       reset)
   * - R2
     - With CTRL.enable low the flagged pulse is dropped and the cut-through
       readout never starts. A flagged beam-7 pulse gives 7N words. A pulse
       of 64k + 63 samples has bins 0 to 24 of its last spectrum summed
       before the flag is known. A second flag two cycles after the first
       swaps the banks again before the first readout starts.
     - serious
     - Cut-through only when a spectrum of the finished pair is still in
       flight, otherwise a wait for the accumulator and reads from port 1.
       Busy counts from the honoured flag, and beams 6 and 7 are never
       sent.
     - ``+test=flags`` (disabled pulse, beam 7, remainders 1, 37, 38 and
       63, two close flags, each checked for 6N words, order, values and
       latency)
   * - R3
     - One row of three 256x32 and two 512x32 macros with 60 um channels is
       3 x 479.78 + 2 x 683.1 + 6 x 60 = 3,166 um against a 2,973 um core.
       Rotating the macros turns their met4 supply rings parallel to the met5
       straps.
     - serious
     - Each row holds two 256x32 and two 512x32 macros, 2,626 um in a
       3,004 um core. The tracking table is stacked outboard of the
       north-west filter macro.
     - run 002 (channel widths, clean placement check), floorplan check
       in CI
   * - R4
     - CTRL.det_shift and NOISE_SCALE took effect at once, so a write in a
       pulse splits one spectrum between two shifts and a write in a readout
       splits one beam between two scales.
     - minor
     - CTRL is sampled at pulse start and travels with the pulse.
       NOISE_SCALE is sampled at readout start.
     - ``+test=config``
   * - R5
     - A COEF read in the last gap cycle is overwritten by the next pulse's
       filter read before the acknowledge crosses.
     - minor
     - APB read data has its own held register in the core.
     - ``+test=coef``
   * - R6
     - A clock gate that closes the FFT when the pulse's samples end stops
       the last frame from draining.
     - minor
     - The FFT gate follows the FFT's own valid pipeline.
     - ``+test=coef`` (one-frame pulses with long gaps, every spectrum
       checked)
   * - R7
     - With N = 32 and minimum-gap pulses the pipeline is never empty, so a
       COEF access held until no pulse is in flight never completes.
     - minor
     - Port 0 of the coefficient bank serves APB in any cycle without a
       filter read.
     - ``+test=coef`` (COEF write during minimum-gap traffic completes
       within one gap)
   * - R8
     - An integration of two short pulses ends while the previous readout
       runs, its flag is ignored, and no cell follows within 96 clocks.
     - minor
     - Flags must be at least 8N clocks apart, and a closer flag that meets
       a busy readout is an overrun.
     - ``+test=flags`` (flag 6N clocks after the previous one sets
       STATUS.overrun, and the integration goes on)
   * - R9
     - Unsigned 32-bit sums above 2^31 - 1 cannot reach the signed 32-bit
       output.
     - minor
     - Sums saturate at 2^31 - 1.
     - ``+test=registers`` (a saturating integration gives 0x7FFFFFFF, and
       the negative limit 0x80000000 is reached too)
   * - R10
     - The utilization arithmetic left out the tap cells, 47.1% instead of
       46%.
     - minor
     - The core is sized with taps, (2.09 + 0.45 + 0.06) / 0.46 = 5.66 mm2.
     - run 002 (utilization on the placed design), floorplan check in CI
   * - S1
     - The filter equation h[kN + p] x[(m - k)N + p] met the newest frame
       with the start of the prototype, so an asymmetric prototype gave a
       time-reversed response in every channel.
     - serious
     - Tap k of branch p uses h[(3 - k)N + p], so the oldest frame meets
       the start of the prototype. The COEF layout follows.
     - swept-tone test of the reference model's self-tests (the reversed
       tap order misses the prototype's response by about 7,700 LSB),
       ``+test=cases`` (the testbench against the reference model's
       vectors, bit for bit)
   * - S2
     - The core reset reached the APB slave through a reset synchronizer,
       which asserts asynchronously. Its output is data to the slave's state
       machine, so a reset edge near an ``apb_pclk`` edge could split the
       machine's next state.
     - serious
     - A two-flop synchronizer carries the core reset into the APB domain,
       with both edges synchronized.
     - ``+test=min_reset`` (core reset of minimum length in each APB cycle
       of a transfer), sign-off crossing check
   * - S3
     - A flagged pulse of 64k + 1 samples took the waiting path. Its last
       complete spectrum is written about N + 42 clocks after the frame
       ended, so the first word leaves about 112 clocks after the flag,
       against 96.
     - serious
     - Cut-through whenever a complete spectrum of the finished pair has not
       reached the accumulator when the flag is honoured. The worst case is
       then 76 clocks for N = 64 and 49 for N = 32.
     - ``+test=flags`` (remainders on both sides of the cut-through boundary,
       latency checked on every honoured flag), ``+test=workload``
   * - S4
     - An APB reset during a COEF write held for a free port leaves the core
       waiting. It later performs the stale write and raises ``ack``, which
       completes the first transfer after the APB reset with the wrong
       result.
     - serious
     - The core cancels a waiting access when the synchronized ``req``
       falls. An access already issued completes entirely.
     - ``+test=apb_reset`` (APB reset during a held COEF access, then an
       access in the first cycle after the reset)
   * - S5
     - A core reset asserted just before a rising edge, in the cycle in which
       a TABLE or COEF write is presented, changes ``csb0`` or ``web0``
       inside the macro's setup window and can corrupt the word.
     - serious
     - The write side of port 0 of ``u_table`` and ``u_coef``, and every
       flop that feeds it, clears on ``srst_n``, a reset asserted and
       released at clock edges, so its pins change only at clock edges.
     - ``+test=min_reset`` (core reset in each APB cycle of a TABLE and
       COEF write, memory words old or new afterwards), setup and hold at
       sign-off. The simulator's macro model cannot show a word corrupted
       inside the setup window, so the structure is the cover: every flop
       that feeds the write side (the request synchronizer, the handshake,
       the west port registers and the filter's port-0 select) clears on
       ``srst_n``.

2 Implementation Review
=======================

The signed-off layouts of runs 005 and 006, their constraints, the flow and
the README were reviewed against the specification and the locked limits.
Cases I1 to I5 and their fixes are given in the next table. The covering
runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Finding
     - Severity
     - Fix
     - Covered by
   * - I1
     - SRAM inputs are driven far beyond the macro's characterized range.
       Run 005 reads 0.933 ns at ``u_hist0.u_macro/addr0[5]`` and run 006
       0.880 ns at ``u_coef.u_macro/addr1[3]``, at ss. The macro's Liberty
       reaches 0.04 ns on address and mask pins and 0.5 ns on the others,
       so setup and hold there are extrapolations. The macro-pin exception
       let these pins run to the block's 1.5 ns.
     - serious
     - The specification limits every SRAM input to 0.5 ns at ss in both
       revisions (section 13.1). The flow's view copy limits each input to
       0.4 ns, the routed stage repairs slew again, and no SRAM input net
       reaches two macros. ``make check-sram-slew`` reads every SRAM input
       at each corner and mode of both revisions and fails above 0.5 ns.
       It fails on the layout of run 005 (181 pins over, worst 0.988 ns).
     - Runs 007 and 009 (worst 0.426 ns at ss), ``make check-sram-slew``
       and ``make check-sram-slew-flight``
   * - I2
     - The flight ECO adds 121 cells, about 111 of them hold buffers at ends
       that already met hold, while the base met the flight uncertainty with
       +0.112 ns at ff.
     - moderate
     - Hold repair pads every end that meets hold narrowly once it runs.
       The ECO now repairs hold only where an end misses its 0.05 ns margin,
       and repairs setup only where an end misses.
     - Runs 008 and 009 (14 added, 13 resized, none moved)
   * - I3
     - The README gives 30 clocks for the flag-to-cell bound, the workload's
       figure on legal input, while the bound holds for every honoured flag.
     - minor
     - The testbench's latency figure is the worst over every honoured flag,
       and the README and the specification give it with its run beside the
       workload's.
     - Testbench runs, run 009
   * - I4
     - The locked size of 74,000 cells was listed as a misstatement of the
       estimate of about 37,000.
     - minor
     - It is the size check's planned size, which the check allows to grow
       1.5 times, and it was set at twice the estimate because synthesis
       settings alone move the count by half. The check fails only above
       111,000 synthesized cells. The pending row is removed and the README
       compares the synthesized count with the estimate.
     - Run 009
   * - I5
     - The record check was not applicable in runs 005 and 006, because
       those runs wrote ``runs/signoff.csv``.
     - minor
     - The figures of the layouts of run 007 were recorded, so every later
       ``make signoff`` compares against them.
     - Run 009

2.1 Release 1.0 Review
----------------------

The layout of release 1.0 (runs 009 and 010), its constraints, flow and run
records were read again as a hand-off. Cases G1 to G4 and their fixes are
given in the next table. Run 015 holds the figures after the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Finding
     - Severity
     - Fix
     - Covered by
   * - G1
     - The README's maximum-transition row gave 0.426 ns at
       ``u_table.u_macro/addr0[6]``, which is the pin with the least slack
       against its own 0.04 ns view limit, not the largest transition. The
       largest at ss was 1.200 ns at ``u_rd.partial_0[14]/SCD`` (the
       ``scan_in[6]`` net).
     - minor
     - The SRAM slew check also reads the largest transition over every
       pin at each corner and mode, and the README, the integration notes
       and the run records give it beside the SRAM input figure.
     - ``make check-sram-slew``, ``check-sram-slew-90`` and
       ``check-sram-slew-flight``, run 015
   * - G2
     - The 45 sample registers stood on average 486 um from their west
       pins (up to 1,312 um), so each input crossed the block on one net
       from a small input buffer. The scan chains started and ended up to
       2,402 um from their pins, and the flight revision's worst hold end
       was a sample input.
     - moderate
     - The sample and cell registers are held in strips 40 um wide at their
       pins. Each scan chain loops south and back north within its strip,
       and its pins are moved above its first and last flop.
     - ``make port-report``, runs 013 and 015
   * - G3
     - The flight ECO read +0.908 ns of setup at ss where sign-off read
       +1.297 ns on the same layout, and the routed stage read +1.231 ns.
     - moderate
     - Two causes. The flow's own SDC timed ``scan_en`` into the APB domain
       under the crossing bound, a path that no sign-off mode has, so that
       crossing is cut in the flow's SDC alone. The router's extractor gave
       more delay than the open tool that sign-off runs, so the routed
       stages and the hand-off views now take the open tool's extraction.
       The last stage then agrees with sign-off within 1 ps at ss and ff,
       except setup of the output ports at ff (section 3 of run 011).
     - Runs 011 and 015
   * - G4
     - The worst clock-pin slew was 125.8 ps at typical, at
       ``u_coef.rw_rdata[12]``, against the tree's aim of 100 ps.
     - minor
     - The tree builder sized leaves for its own slew aim of 163 ps at the
       slow corner, which the cluster limits do not bound. The aim is set
       to 140 ps and the leaves are built of clkbuf_8 and clkbuf_16.
     - ``make clock-report``, runs 014 and 015

2.2 90 MHz Grade Review
-----------------------

The 90 MHz grade changes the clocking of the plan, so its case is listed in
the next table in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Finding
     - Severity
     - Fix
     - Covered by
   * - H1
     - The layout of release 1.0 misses 11.111 ns by 0.925 ns at ss, with
       411 endpoints failing. The five worst paths are sums in the FFT
       rotations and the mixer's multiplier, whose 10.9 to 11.3 ns are cell
       delay of ripple-carry full-adder chains. Wire delay is under 0.03 ns
       and clock skew after reconvergence credit is 0.02 to 0.13 ns.
     - serious
     - Synthesis and layout time ``core_clk`` at 11.111 ns, and synthesis
       builds those sums with carry networks. The RTL is unchanged. The
       outline is kept as it was.
     - Runs 012 and 015

2.3 Release 1.1 Review
----------------------

The hand-off of release 1.1 (runs 011 to 016) was read again, and cases J1
and J2 are listed in the next table. Runs 017 and 019 hold the figures
after the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Finding
     - Severity
     - Fix
     - Covered by
   * - J1
     - The largest transition of the engineering layout, 1.296 ns at ss on
       the ``scan_in[4]`` net (``hold7045/A``), came from an input buffer
       that timing repair had sized down to a buf_1, driving 527 um alone.
       The flow repaired transitions only to 1.35 ns, 10% inside the
       1.5 ns limit, with no room for crosstalk.
     - moderate
     - Timing repair may not resize a port buffer, and a hold cell on a
       port net is moved to the register that it feeds. Transitions are
       repaired to 1.2 ns (20% margin), also after timing repair, and
       setup repair leaves the nets into SRAM inputs alone.
     - ``make check-sram-slew`` and ``make port-report``, runs 017 and 019
   * - J2
     - The hand-off results listed the pin with the least slack against its
       own limit as the transition figure, not the largest transition, and
       the macro-pin reason of ``dfb-90`` named ``make check-sram-slew``
       where the grade's check is ``make check-sram-slew-90``. The flight
       configuration named ``make check-sram-slew`` in the same way.
     - minor
     - The results list the largest transition per mode and corner from the
       slew check, with the least-slack pin in a table of its own. Both
       reasons name their level's check.
     - ``make handoff``, run 019

2.4 Release 1.2 Review
----------------------

The hand-off of release 1.2 (runs 017 to 019) was read as a block owner's
hand-off, before the first functional change was made in metal only. Cases
K1 to K4 are listed in the next table, with the run that shows each and
the run that closes it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Finding
     - Severity
     - Fix
     - Covered by
   * - K1
     - The metal-only stage's stops on a routing violation and on an
       antenna violation were never seen to fail, and the stage read no
       timing. The rehearsal's slack at ``u_hist1.rd_rdata[4]`` (4.320 to
       4.073 ns) was read once by hand.
     - moderate
     - ``make eco-metal-fails`` runs five bad changes, each stopped by its
       own message: a moved spare, a lost wire, pruning above met3, an
       antenna that the router cures with a diode (a cell, which a
       metal-only change may not add) and a crowded route that leaves 79
       shorts. ``make eco-metal`` extracts both layouts and prints, for
       every changed net, its wire, largest transition, setup at ss and
       hold at ff, base against change, in func and shift mode. The
       checks of the patched layout (contact with another net, one
       connected set per net, antennas) and the ordering of new wiring
       statements stop on faulty copies of A1's DEF and on a unit case
       (``make eco-metal-check-fails``, in CI).
     - run 020, timing read of the change in run 023, layout checks in
       run 025
   * - K2
     - The stage rerouted every changed net whole, so it could not change a
       net whose base wire reaches met4 or met5 without changing those
       masks. A functional change adds loads to existing nets, whatever
       layers their wires use.
     - major
     - A changed net keeps every base wiring statement that still joins
       its kept pins, loses only the branches of pins taken off it (the
       stage stops if that would remove a shape above met3), and only the
       new connections are routed, on met1 to met3. A net with a met4 leg
       took a new load with mcon to met3 changed alone. The frozen check
       of ``dfb`` and ``dfb-90`` holds met4, via3, via4 and met5, every
       mask that the change does not touch apart from li1 and mcon, which
       it counts at every new contact. A violation that touches new wire
       is never set aside, and new pins join kept wire on met2 or met3
       where it has a node there, after sign-off found a met1 spacing fault
       at a join on met1 that the stage had set aside.
     - runs 020, 023 and 024
   * - K3
     - The ``core_clk`` spread over all registers at ss rose from 0.325 to
       0.470 ns and the mean insertion from 4.539 to 4.661 ns in release
       1.2, and the cause was not traced. Tree buffer inputs reached
       197 ps at tt, which no limit bounds.
     - minor
     - Traced to the tree builder's first split, which moved from
       x = 1935 um to x = 1150 um and left ``u_regs`` at the east edge of
       the west half, two levels deeper behind a 931 um branch. The base
       keeps its tree, since a metal-only change must. A new full layout
       would widen the sink clusters from 80 to 160 um, which gave
       0.322 ns of spread in a trial (integration notes, section 4).
     - run 021, clock arrival at the new register in run 023
   * - K4
     - The sign-off ``rtl`` check rested 1,212 of 23,016 compare points of
       the base on random cycles, and the record did not say which logic
       they are.
     - minor
     - All are register next states in the upper bits of the multipliers
       and product sums of ``u_fft``, ``u_pfb``, ``u_mix``, ``u_det`` and
       ``u_rd``. Every register and output that the change touches
       (``eco/metal/saturated.touched``) is proved by the sign-off
       ``equiv`` and ``rtl`` checks and by ``make equiv``, and
       ``make points-touched`` fails if one is not.
     - runs 022 and 023

2.5 Release 1.3 Review
----------------------

The records and documents of release 1.3 (runs 023 to 025) were read
again, and cases L1 to L3 are listed in the next table. Run 026 closes
them without a change of layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Finding
     - Severity
     - Fix
     - Covered by
   * - L1
     - ``dfb`` reads +3.384 ns of setup at ss in func, shift and capture
       alike, yet runs 024 and 025 put the func figure on a core_clk path
       and the shift and capture figure on a path into the new flop.
       ``dfb-90`` fell from +2.080 to +1.407 ns in func mode, and the
       records named no path for it.
     - minor
     - The worst path of each level and mode was read from the sign-off
       reports of run 025. The 11.1 ns crossing bound sets ``dfb`` in all
       three modes, on the APB read of STATUS bit 5 into ``ack_rdata[5]``,
       where the change's two spares take 2.531 of 7.431 ns. The
       accumulator's sum limit into STATUS.saturated sets ``dfb-90`` at
       11.111 ns, with six spares taking 1.764 of 8.435 ns. The
       integration notes (section 7), runs 024 and 025 and the README give
       the paths.
     - run 026
   * - L2
     - Section 7 of the integration notes did not render, because the last
       paragraph of section 6 ran onto its title line. No check rendered
       the documents.
     - minor
     - The blank line is restored. ``make check-docs`` renders every
       tracked document and fails on any warning or error and on numbered
       sections out of order. It fails on two bad copies of the
       integration notes (``make check-docs-fails``), and the test command
       runs both.
     - ``make check-docs``, ``make check-docs-fails``, run 026
   * - L3
     - The README called the planned 74,000 cells the size check's
       ceiling, while the check allows 1.5 times the planned figure.
     - minor
     - The README and case I4 say that the check fails only above
       111,000 synthesized cells, 1.5 times the plan. The synthesized
       count is 36,805.
     - sign-off ``size`` check, runs 025 and 026

2.6 Derivative dfb32 Review
---------------------------

The plan of the derivative ``dfb32`` (specification, section 17) and its
limits were reviewed before its RTL was changed, with the requirements, the
rest of the plan and the released specification. The cases are listed in
the next table, with the fix now in the plan and the test or run that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Finding
     - Severity
     - Fix
     - Covered by
   * - M1
     - The banks were addressed by {beam, bin padded to 6 bits}, so at
       N = 32 beam 4 bin 3 is address 259, which a 256-word part reads as
       word 3 of beam 0. An integration with echo on beam 0 and then
       beam 4 overwrites beam 0's sums.
     - serious
     - The banks are addressed by {beam[2:0], bin[LOG2N - 1:0]}, unchanged
       at N = 64, and the bank part is chosen by N.
     - testbench vectors ``n32_beams`` (beams 0, 4 and 5 in each pair, every
       cell checked against the model), model self-tests, run 027
   * - M2
     - N was a package constant that every unit and the testbench read, so
       a ``dfb32`` that wraps ``dfb`` would elaborate at N = 64.
     - serious
     - ``dfb`` takes N as a parameter (default 64) and passes it to every
       unit, ``dfb32`` sets 32, and the package holds no N. At N = 64 the
       netlist is the same byte for byte and keeps its register names.
     - ``make equiv`` on A1's netlist EQUIVALENT, PARAMS read as 32 by the
       derivative's testbench, run 027
   * - M3
     - Five filter macros with their channels need 2,759 um, more than the
       derivative's core of about 2,740 um.
     - serious
     - Two filter and two accumulator macros in each row, the table
       outboard of the north-west filter macro. The stack leaves 327 um
       of spine in the west column, where cells fill 15.4% of the rows.
     - ``make check-floorplan LEVEL=dfb32`` (channel widths, west column),
       in CI, run 027
   * - M4
     - The locked ``cells`` of the derivative was described as the size
       check's ceiling, while the check allows 1.5 times the planned
       figure. The README made the same error for ``dfb``.
     - minor
     - 62,000 is the planned figure, twice the estimate, as 74,000 is for
       ``dfb``. The README states the check as it is.
     - sign-off ``size`` check, runs 026 and 027
   * - M5
     - The plan put coefficient set 1 at words 128 to 191, while the
       specification places set s at words s x 2N onward (64 to 127 at
       N = 32), so a driver written from the plan loads words that the
       filter never reads.
     - minor
     - The plan follows the specification, with set 1 at APB 0x900 to
       0x9FC at N = 32 (specification, section 17.2).
     - testbench vectors ``n32_set1`` (CTRL.coef_set = 1, another filter in
       the words after the set), model self-tests, run 027

2.7 Release 1.5 Review
----------------------

The request and acknowledge crossing was worked through again at the resets
that the interface allows, and the flight revision's limits were read
against the requirements. The cases are listed in the next table. The RTL
is shared by ``dfb`` and ``dfb32``, so every case holds at N = 64 and N = 32,
and run 030 lays out and signs off every level with the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A read of PARAMS whose ``ack`` rises 32 ns after the setup phase,
       with ``core_rst_n`` falling 13 ns later, completes OKAY with
       ``apb_prdata`` 0, because the core's synchronous reset clears
       ``ack_rdata`` after the slave has taken ``ack`` high. Swept from 10 to
       200 ns after the setup phase, 63 of 160 OKAY reads returned 0.
     - serious
     - ``ack_rdata`` is not reset. It is loaded with ``ack`` and held until
       the next read.
     - ``+test=core_reset`` (every OKAY read met by a core reset checked
       against its word, the reset swept from 10 to 200 ns over reads of
       PARAMS, TABLE word 35 and NOISE_SCALE1), ``make crossing-faults``,
       run 030
   * - N2
     - Both resets, ``apb_presetn`` released first and ``core_rst_n`` 2 to
       38 ns after the slave's release edge E: the slave's view of the core
       reset was cleared to "running" by the APB reset and never sees the
       core reset, raises ``req`` at E + 40 ns, and the core's request
       synchronizer, which leaves reset reading ``req`` high, never sees it
       low. ``apb_pready`` never rises (16 of 61 releases).
     - serious
     - The slave's synchronizer of the core reset is cleared to "core in
       reset" by ``apb_presetn`` itself, so it samples ``core_rst_n`` while
       the slave leaves reset.
     - ``+test=min_reset`` (both resets, ``core_rst_n`` released from 100 ns
       before to 60 ns after the slave's release in 2 ns steps, four kinds
       of first transfer, a missing response fails at once),
       ``make crossing-faults``, run 030
   * - N3
     - A CTRL write whose first core synchronizer edge is lost, with
       ``apb_presetn`` falling 24 ns after the setup phase and a write to
       NOISE_SCALE0 set up during the reset: the slave in IDLE reloads the
       request fields at the next APB edge, so the core writes NOISE_SCALE0
       while the slave is in reset, and the write is served again after
       the release.
     - serious
     - The slave loads the request fields only at the edge that raises
       ``req``, which no edge of its reset is.
     - unit bench ``tests/unit/dfb_apb_tb.sv`` (``make unit-apb``), the
       first synchronizer stage held for one core edge, on free clocks and
       at 3:1 from one source, ``make crossing-faults``, run 030
   * - N4
     - The flight revision's configuration includes the base limits, so a
       flight SDC with 40 ps of hold uncertainty or a 1.5 ns transition
       limit would still agree with its limits.
     - minor
     - ``dfb_flight.toml`` includes ``dfb_flight.limits.toml``, with 60 ps
       of hold uncertainty on every clock and 1.0 ns of transition.
     - sign-off ``sdc`` and ``lock`` checks of ``dfb-flight``, run 030
   * - N5
     - The comment on the COEF port 0 flops of ``dfb_pfb`` said that no
       flop with an asynchronous reset feeds them, while ``filter_select``
       follows ``valid[READ_STAGE-1]``, which is reset asynchronously.
     - minor
     - The comment states what feeds them.
     - none (a comment)

3 Notes
=======

The SRAMs' Liberty sets a 0.04 ns maximum transition on address and mask
pins, which no ordinary driver meets. The flow uses a run-time copy of that
view with a 0.4 ns limit on every input, within the specification's 0.5 ns
(section 13.1 of the specification), and sign-off lists the address and mask
pins with this reason.

The reviews also checked these points and found no fault: one access per SRAM
port per cycle in steady pulses and readout, no read and write at one address
in one cycle, the 41-bit readout arithmetic, the latency budget against 96
clocks, the half-cycle SRAM read, the port budgets, the hold margin on the
FFT shift paths and the static IR drop of an edge-fed met5 grid. The figures
are derived in ``doc/specification.rst``.
