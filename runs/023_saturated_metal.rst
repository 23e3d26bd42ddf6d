.. ===========================================================================
.. 023_saturated_metal.rst : STATUS.saturated in metal only on base A0
.. ===========================================================================

=====================================================
Run 023: STATUS.saturated in metal only, revision A1
=====================================================

1 Purpose
=========

STATUS bit 5, ``saturated``, records that the detector, the accumulator or
the readout clamped a value (specification, sections 5.4 to 5.6 and 16).
The engineering model has taped out on the base layout of release 1.2, so
the bit is added in metal only on that base, A0 (``flow/base.txt``, rebuilt
by ``make base``), with the spare cells that it holds. The result is
revision A1. This run records how the change was mapped and the runs that
shaped it, in the working build. Run 024 repeats it from an empty build.

2 Mapping
=========

The RTL change is the smallest that gives the function. The detector
exports its limit decision, the accumulator qualifies it with ``valid_2``
and its own sum limit with ``valid_4``, the readout qualifies sat32's
negative limit with ``pipe_valid[4]``, and ``status_sticky`` grows to six
bits. Each term was then looked for in the base netlist as a net that
already computes it. The cones of candidate nets were simulated on 256
random vectors a pass, in four passes for the readout with its operands
drawn small, against the RTL expression, and the nets in the next table
matched (or matched inverted) on every vector. The equivalence checks of
section 3 then prove them.

============  ============================================  ====================
Net           RTL expression                                Driver
============  ============================================  ====================
``_03968_``   not ``|shifted[35:31]`` in ``u_det``          inv_1 of the o21a_2
                                                            that feeds 21 bits
``_03617_``   ``high_sum[15]`` in ``u_acc``                 inv_2, 17 loads
``_01359_``   ``word_clamp`` in ``u_rd``                    a21o_1
``_01068_``   ``register_write && status_hit``              inv_1, 5 loads
``_00822_``   STATUS read select of ``ack_rdata``           nor2_1, 5 loads
``_00889_``   INTEGRATIONS term of ``ack_rdata[5]``,        nand2_1
              active low
============  ============================================  ====================

The spares were taken from the clusters nearest each term: c07 for the
detector and accumulator events, c03 for the readout event, c06 among the
STATUS flops and c15 beside ``ack_rdata[5]``. ``eco/metal/saturated.tcl``
gives each connection and ``eco/metal/saturated.used`` each spare with its
use. Of the base nets, ``_03968_`` and ``_00891_`` (the nand4 output of the
read-back) have met4 in their wires. The change uses ``_03968_`` through
the stage's kept wire, and it gates the INTEGRATIONS term ahead of the
nand4 rather than the nand4 output, because that output has one load, so
moving it would have dropped its whole wire with its met4.

3 Runs
======

The first route used the stage of run 018, which reroutes changed nets
whole. The router met an antenna violation on the 1.2 mm event wire into
the a21oi_1 input in c06 and cured it by placing a clkinv_1 load and two
fillers, which the stage refused as changed cells::

  [INFO GRT-0012] Found 1 antenna violations.
  [INFO GRT-0015] Inserted 1 diodes.
  eco_metal: routing: 4 of cells differ from the base, such as FILLER_472_2279 antload9 FILLER_ANT_1 FILLER_ANT_2

The wire now ends on the buf_8 of c06, whose input has three times the
gate area, and the route passed with no antenna violation. A sign-off run
on that layout without the function checks (``a1-try``) then passed every
group but ``electrical``::

  fail slew/func/ss_100C_1v60: 7 pins over; worst _33979_/Y 1.783 ns (at most 1.479), spare_c15_nand2_0/A 1.783 ns (at most 1.5)
  fail capacitance/func/ss_100C_1v60: 1 pins over; worst _33979_/Y 61.95 fF (at most 50.36)

The STATUS read select comes from a nor2_1 beside c06, and the branch to
the nand2 in c15 had lengthened its net from 66 to 239 um. The read term's
nand2 moved to c06, which left the select net 88 um long and sent the
nand2's output the 160 um to c15 instead. Its frozen, equivalence, rtl,
routing, antenna, DRC and LVS checks passed on that first layout, and its
setup WNS at ss fell from +3.526 to +2.785 ns, on the readout event's
path across the die.

With the stage of run 020, which keeps base wires, the timing read showed
the readout event's nand2_1 driving 369 um with a transition of 1.219 ns
at ss. The buf_8 of c03 now drives that wire::

  before: eco_metal: timing func   saturated_readout_n   2  - > 369.0   - > 1.219   - > 2.813   - > 0.869
  after:  eco_metal: timing func   saturated_readout_n   2  - > 369.3   - > 0.205   - > 3.704   - > 0.739

The final change uses 13 spares and routes 40 nets in 5.9 s with no
violation. Its timing read, base then change, gives these lines for the
nets that bound it (func mode; pins, wire in um, transition at ss in ns,
setup at ss and hold at ff in ns)::

  eco_metal: timing func _00822_ 7 66.0 > 88.4 0.717 > 0.925 5.397 > 3.390 0.894 > 0.918
  eco_metal: timing func _03968_ 13 70.7 > 107.8 0.497 > 0.622 6.964 > 4.486 0.817 > 0.856
  eco_metal: timing func saturated_event_wire 2 - > 1193.6 - > 0.504 - > 3.624 - > 0.609
  eco_metal: timing func saturated_read_n 2 - > 242.2 - > 0.886 - > 3.390 - > 0.889
  eco_metal: worst setup 3.390 ns (_00822_) at ss, hold 0.208 ns (u_det.det_power\[26\]) at ff through the changed nets, func mode
  eco_metal: design func mode: setup wns 3.390 ns at ss, hold wns 0.132 ns at ff

The worst setup through the change runs through the STATUS read select to
``ack_rdata[5]``. Sign-off reads +3.531 ns for the design at ss, on its
own extraction.

The first release build of this layout (commit cf69c3b) stopped at
sign-off's routing check of ``dfb``, with every other group that had run
passing::

  fail rules/Metal_Spacing/met1: 1 in .../signoff/dfb/routing/violations.txt: net2801 at 1080.188 1337.368 um

The new branch of the reset net to ``spare_c06_dff_0/RESET_B`` ended on a
kept met1 node at (1080.065, 1337.390) um beside a flop's pin. The router
had reported the fault, but the stage had set it aside, because during the
route the kept pins are detached and the fault read as one between the net
and its own pins. The stage now counts every violation that touches new
wire, and joins new pins to kept wire on met2 or met3 where the wire has
such a node. A copy of the stage with the join on met1 and the new rule
stopped on this change (``routing leaves 3 violations``). With the fix all
14 joins are on met2, the route has no violation, and sign-off's routing
check passes on the result (6 of 6 items). The timing read moved by 5 ps
(worst setup through the change +3.385 ns), and the flight ECO on it
changes 169 cells.

The second release build (commit bf833c8) passed routing and stopped at
sign-off's ``parasitics`` and ``record`` checks of ``dfb``::

  fail ss_100C_1v60: 1 of 47583 loaded nets have no or partial parasitics (unrouted or open?): _00822_
  fail excepted_endpoints: 2632, recorded as 2624 (within 0.02)

The extracted ``_00822_`` held the new branch to ``spare_c06_nand2_1/A``
as a resistor to a node of its own, apart from the other six pins. The
stage wrote the new wiring after the kept wire in the router's order, in
which the first new statements began at points that only later statements
define, and a DEF reader joins a statement to the wire only at its first
point. The stage now orders the new statements so that each starts where
the wire already reaches, turning a segment round or entering a via from
its top where needed, and stops if one reaches nothing. The extracted net
then joins all seven pins::

  10 *994:14 *515050:A 32.2782

The timing read of the earlier builds had rested on that open branch, so
its figures for ``_00822_`` were not those of the connected net. The
excepted endpoints, which the record runs of ``size``, ``slack`` and
``constrained`` had left at release 1.2's count, were recorded again from
the ``exceptions`` check.

4 Checks on A1
==============

``make equiv`` proved the changed netlist equal to the new RTL, register
by register (EQUIVALENT, 38 s). The sign-off ``rtl`` check of the first
layout left 1,210 of 23,019 compare points to random cycles, all in the
multipliers and sums of run 022, and ``make points-touched`` gave::

  proved      u_regs.status_sticky[5]                  register
  proved      u_regs.ack_rdata[5]                      register
  proved      u_apb.apb_prdata[5]                      register
  proved      apb_prdata[5]                            output
  PASS 9 listed names proved, none among 1210 unproved points

The own checks passed on the final A1 with the change's list of used
spares: floorplan (``spares: 13 used, 635 free``), spare report, hold
share, scan shift (chain 2 of 1056 flops through ``spare_c06_dff_0``, all
eight chains), four-state simulation and the SRAM slew check (largest
transition 1.045 ns at ss, SRAM inputs 0.437 ns). Each fail target of a
changed check failed as it must: ``check-floorplan-dfb-fails``,
``spare-report-list-fails``, ``check-hold-share-fails``,
``clock-leaf-fails``, ``points-touched-fails`` and ``eco-metal-fails`` on
the rebuilt base. The masks that changed, the wire per layer and the clock
leaf of the new register are given in section 10 of the integration notes
from run 024, whose figures equal these.

5 Not covered
=============

The scan path into and out of the new flop is checked by the scan shift
simulation only, since both equivalence checks hold ``scan_en`` at 0. No
check confirms that chain 2 is the nearest chain to c06 beyond the
placement read here (``status_sticky[1]`` and ``[4]`` stand 14 um from the
new flop). The readout's positive clamp has no logic in the RTL or the
change, because it cannot be reached. The mapping rests on the random
simulation of each cone only until the equivalence checks prove it.
