.. ===========================================================================
.. 010_release.rst : release 1.0 of both revisions
.. ===========================================================================

====================================
Run 010: release 1.0
====================================

1 Purpose
=========

Release 1.0 hands off both revisions. The release bars of sign-off
(``signoff run --release``) were run on both levels in the clone of run 009,
after its ``make signoff``, on the same build folder. The weaknesses listed
in the README were read again, and each is fixed or kept with its reason.

2 Release verdicts
==================

Both release runs read the build of the clone at commit cfcfe7e, with
``--out`` folders of their own, and every check ran. They ended with::

  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS dfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS dfb-flight: 31 passed; not applicable: rebuilt, levels, faults

The reports record the release bars as applied (``"release": true``) and no
check left out. Their figures equal those of run 009. No item is open in
``signoff/pending``, and no project fault or ``[[rebuilt]]`` view is listed,
so those checks were not applicable.

3 Weaknesses read again
=======================

The weaknesses of the README before this release are listed in the next
table with their outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Weakness
     - Outcome
     - Reason
   * - Six surviving mutants
     - kept
     - Each survivor was run through all testbench runs with every output
       port logged, and none changed a port. The reasons are in the next
       table. The design is not changed for them.
   * - Flag-to-cell figure counted legal input only
     - fixed
     - The testbench's figure counts every honoured flag (80 clocks), and
       ``+test=flags`` sweeps the remainder across the waiting boundary
       (specification section 7.2).
   * - SRAM views are typical only
     - kept
     - The kit ships no other corner. SRAM paths, power and IR drop are
       marked as estimates in the README and the integration notes.
   * - Metal density not checked
     - kept
     - The block carries no metal fill, and the density rules apply to
       windows of the finished die, which the chip's fill covers
       (integration notes, section 1).
   * - Hold-share check finds hold cells by name
     - kept
     - The hold repair names every cell that it adds ``hold<N>``, and no
       other step uses that prefix. The check would miss hold buffers that
       another tool names otherwise.
   * - Flight figures only in the flight constraints
     - kept
     - The locked limits carry the base figures. The flight hand-off folder
       carries the flight constraints with 60 ps and 1.0 ns.

The survivors and the reasons found when they were run again are given in
the next table. The reasons for mutants 13 and 108 in run 003 were wrong.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - No.
     - Mutant
     - Why no port changes
   * - 13
     - ``u_hist0`` port-0 select stuck active
     - Port 0 then writes in every cycle. The extra writes fall only before
       a pulse's first or after its last sample, to one position that no
       later frame reads, because taps from an earlier pulse read as zero.
   * - 15
     - FFT clock-gate test enable stuck at 1
     - The FFT registers are clocked while idle. Every pulse restarts the
       frame position, and the last frame leaves before the gate would
       close, so only power changes.
   * - 16
     - ``u_apb.u_ack.stage2`` not reset
     - It takes the cleared first stage at the first APB edge of a reset,
       and every reset lasts at least 6 APB cycles.
   * - 92
     - ``u_seq.seq_valid`` not reset
     - It is 0 one core edge into a reset, while every flop behind it is
       held in reset for at least 18 core edges.
   * - 104
     - FFT tag captured in every cycle but the frame's last
     - The filter's tag changes only when a pulse is accepted, at least 2N
       cycles after the previous pulse's last sample, so every capture
       takes the same value.
   * - 108
     - readout countdown stuck running
     - The countdown matters only in the cut-through state, which reloads
       it from C (at most 1) at every honoured flag. It can wrap only after
       the cut-through has started, so no reachable state changes.

4 Reproduction
==============

Both clones of run 009 rebuilt both layouts from their committed files with
empty build folders. Their ``11_finish.def`` and ``flight.def`` equal those
of the working build of runs 007 and 008 byte for byte (SHA-256
b10a32a0ef8f4e68... and 30f2cc189be4e42d...). The GDS files have the same
records and differ only in the dates of their library and structure headers.

After the hand-off of run 009, a second ``make handoff`` remade every view,
although nothing had changed, because make remade pattern targets there in
every later make. The views came out with the same content, but the logs
beside them changed, so the manifests no longer matched their folders.
Commit 26e5a96 names those targets in static pattern rules. In the clone
brought to that commit, ``make handoff`` then remade no view and wrote both
manifests afresh (25 and 29 files, every size and checksum matching, commit
26e5a96, tree clean). ``make check-handoff-fails``, run in the same clone
at commit cfcfe7e, failed on a bad view of each revision as it must::

  FAIL: dfb_ff_n40C_1v95 is at 1.6 V and 100.0 C, its corner's 1.95 V and -40 C
  FAIL: clock-to-output at ff_n40C_1v95 below tt_025C_1v80 on every output (largest ratio 1.943)

5 Not checked
=============

SRAM timing, power and IR drop are estimates on typical views. Metal density
was not checked. The N = 32 build was not simulated.
