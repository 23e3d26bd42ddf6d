.. ===========================================================================
.. 022_rtl_points.rst : compare points that the RTL check leaves to simulation
.. ===========================================================================

==============================================
Run 022: points left to random cycles
==============================================

1 Purpose
=========

Sign-off's ``rtl`` check compares the routed netlist with the RTL at
23,016 points: 76 outputs, the next state, clock and reset of each of the
7,473 registers, and 521 SRAM inputs. On the base of release 1.2 it proves
21,804 of them and rests 1,212 on 64 random runs of 20,000 cycles, in
which it found no difference (run 018, and the same points in the three
sign-off runs of run 019). The metal-only change of STATUS.saturated must
not rest on those cycles. This run says which logic the 1,212 points are,
and checks that the registers and outputs which the change touches are
proved.

2 Unproved Points
=================

The list of unproved points (``build/signoff/dfb-metal-eco/rtl/points.txt``,
equal to that of ``dfb``, ``dfb-90`` and ``dfb-flight`` in run 019) holds
register next states only. Every output, clock, reset and SRAM input is
proved. The points are counted below by unit and by the register that
holds them.

======  ================================================  ======  ==========  ======
Unit    Registers                                         Count   Bits        Points
======  ================================================  ======  ==========  ======
u_det   ``re_high``, ``im_high``                          2       4 to 26     46
u_det   ``re_low``, ``im_low``                            2       7 to 27     42
u_det   ``energy``                                        1       10 to 35    26
u_fft   stages 0 to 2, ``g_rotate.u_*_*.partial_high``    12      4 to 24     252
u_fft   stages 0 to 2, ``g_rotate.u_*_*.partial_low``     12      4 to 26     276
u_fft   stage 3, ``g_eighth.u_im_scaled.partial_high``    1       7 to 21     15
u_fft   stage 3, ``g_eighth.u_re_scaled.partial_high``    1       8 to 22     15
u_fft   stage 3, ``g_eighth.carry_re``                    1       0           1
u_mix   ``u_mult_*.partial_high``                         4       4 to 19     64
u_mix   ``u_mult_*.partial_low``                          4       4 to 21     72
u_pfb   taps 0 to 3, ``u_mult_*.partial_high``            8       4 to 23     160
u_pfb   taps 0 to 3, ``u_mult_*.partial_low``             8       4 to 24     168
u_rd    ``partial_0``                                     1       0 to 15     16
u_rd    ``partial_1``, ``partial_2``                      2       4 to 23     40
u_rd    ``partial_3``                                     1       4 to 22     19
Total                                                     60                  1,212
======  ================================================  ======  ==========  ======

By unit the count is 559 in ``u_fft``, 328 in ``u_pfb``, 136 in ``u_mix``,
114 in ``u_det`` and 75 in ``u_rd``. Every point is a product or a sum of
products, registered in the middle of a multiplier:

- the partial-product registers of the two-stage multiplier ``dfb_mult``,
  in the mixer (4), the polyphase taps (8) and the rotations of FFT stages
  0 to 2 (12). Bits 0 to 3 of each are proved and the bits from 4 up are
  not, apart from the top bit of the high partial products in the FFT and
  the mixer.
- the detector's squares, split at bit 9, and its 36-bit energy sum.
- the byte products of the readout's noise scaling.
- the products of FFT stage 3 by the constant 23170, and the rounding
  carry taken from the low bits of one of them.

The likely reason is that synthesis builds these multipliers in another
structure than the RTL's operators, so the check finds no internal points
to match and cannot prove their upper bits within its effort. None of the
points lies in ``u_regs`` or ``u_apb``.

3 Registers and Outputs of the Change
=====================================

The change touches the STATUS registers ``u_regs.status_sticky[0]`` to
``[4]`` and the new ``[5]`` (STATUS.saturated on ``spare_c06_dff_0``), the
read-back register ``u_regs.ack_rdata[5]``, the APB read register
``u_apb.apb_prdata[5]`` and port ``apb_prdata[5]`` behind it. On scan
chain 2 the new flop goes between ``status_sticky[1]`` and
``status_sticky[4]``, which are in the list already.

``scripts/points_touched.py`` reads a list of unproved points, the
synthesis register list and optionally a netlist for the outputs, and a
file of names. It prints each name as proved, not proved or unknown, and
fails if any is not proved. A name that synthesis removed, or that neither
the register list nor the netlist holds, is unknown and fails. On the base
it gave, for the rtl check::

  python3 scripts/points_touched.py --points build/signoff/dfb-metal-eco/rtl/points.txt \
    --names touched.txt --registers build/synth/registers.txt --netlist build/flow/final.v
    proved      u_regs.status_sticky[0]                  register
    proved      u_regs.status_sticky[1]                  register
    proved      u_regs.status_sticky[2]                  register
    proved      u_regs.status_sticky[3]                  register
    proved      u_regs.status_sticky[4]                  register
    proved      u_regs.ack_rdata[5]                      register
    proved      u_apb.apb_prdata[5]                      register
    proved      apb_prdata[5]                            output
  PASS 8 listed names proved, none among 1212 unproved points

With ``u_det.energy[10]`` added to the list it failed, as it must::

    not proved  u_det.energy[10]                         undecided registers
  FAIL 1 of 9 listed names are not proved

The list with ``status_sticky[5]`` fails on the base as unknown, because
the base has no such register. It failed also on a points file with a line
of two fields, and on a missing file. The register list and netlist read
here were those of the base in the clean build of run 019.

Sign-off's ``equiv`` check of the same base compares the routed netlist
with the synthesized one and proves 7,473 of 7,473 next states. Its list
of unproved points is empty, and the script passes the eight names on it.

``make equiv`` compares the routed netlist with a reference synthesized
from the RTL, register by register. On the base (reference and netlist of
the clean build of run 019, with scan_out taken off both as the make
include does) it ended::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
  mode strict, register by register, assuming inputs held at constants:
  scan_en=0, test_mode=0; ...

The job paired 7,484 registers. The 108 registers of the netlist that it
left unpaired are the 108 spare flops, so every register of the change,
which keeps its own name in the netlist, is paired and proved.

4 Use on the Change
===================

The names of the change go into a file beside the change, and after
``make eco-metal`` and the sign-off of the changed layout the script is run
on its ``rtl/points.txt``, with the register list and netlist of that
layout. It must print proved for every name, ``status_sticky[5]``
included, and ``make equiv`` on the changed netlist must end with exit
status 0.

5 Not Checked
=============

- Both equivalence checks hold scan_en at 0 and leave scan_out out, so the
  new flop's place on chain 2 is not proved by either. The scan shift
  simulation covers it.
- The job of ``make equiv`` reports 89 registers of the reference as
  unpaired, by count only. Their names were not read.
- The change itself was not checked in this run: its register list,
  netlist and points file did not exist yet.
