.. ===========================================================================
.. 018_metal_eco_rehearsal.rst : rehearsal of a metal-only change
.. ===========================================================================

==========================================
Run 018: rehearsal of a metal-only change
==========================================

1 Purpose
=========

A functional fix after tape-out can change only metal and vias, on spare
cells that the base layout already holds. The stage that makes such a fix
(``flow/eco_metal.tcl``, ``make eco-metal``) was rehearsed on a change of
no logic, on the base of release 1.2 (``flow/base.txt``, the layout of run
017). The change file ``eco/metal/rehearsal.tcl`` puts the spare buffer
``spare_c20_buf_0`` into ``net433``. That net carries SRAM read bit
``u_hist1`` ``dout1[4]`` for 844 um, from its inverter below the south macro
row to ``u_hist1.rd_rdata[4]``, which stands within 40 um of the spare. It
was the longest signal net whose sinks all lie within 40 um of a spare
buf_8 and whose wire stays on met1 to met3.

2 Method
========

The stage reads the base DEF, applies the change, and makes every other
net special, with its shapes as special wiring, so that the router holds
them exactly. Only the changed nets are routed, on met1 to met3. Their
routes are copied into the base DEF, which is read back and compared with
the base: every cell, place, pin, the outline, the supply shapes and every
held net's ends and shapes must be equal, and the stage stops otherwise. A
net whose base wire reaches met4 or met5 is refused, since rerouting it
would change those masks.

3 Results
=========

The stage routed three nets, in 3.9 s, with no routing or antenna
violation. The stage log gave::

  eco_metal: 47838 nets held as special wires
  eco_metal: 3 nets routed in 3.9 s
  eco_metal: 0 routing violations
  eco_metal: patched DEF: cells, pins, outline, supplies equal to the base
  eco_metal: patched DEF: ends, shapes equal to the base
  eco_metal: net net433: 2 pins, wire 843.7 um in the base, 822.8 um now
  eco_metal: net spare_c20_lo_0: 30 pins, wire 53.4 um in the base, 47.9 um now
  eco_metal: net net433_buffered: 2 pins, wire 0.0 um in the base, 32.4 um now

The masks that changed are given in the next table (``make
eco-metal-masks``, GDS of the base against that of the change). No cell
below the top differs. li1, via3, met4, via4, met5 and every base layer
are unchanged.

=====  ==========  ============  ==============
Layer  GDS         Added (um2)   Removed (um2)
=====  ==========  ============  ==============
mcon   67/44       0.116         0.087
met1   68/20       2.135         26.628
via    68/44       0.337         0.112
met2   69/20       98.609        93.342
via2   69/44       0.520         0.160
met3   70/20       51.507        4.153
=====  ==========  ============  ==============

mcon is allowed to change, because the spares' inputs are li1 pins that a
new route can reach only through a new contact. li1 itself stays as drawn.

The sign-off configuration ``signoff/dfb_metal_eco.toml`` is not a level of
the release. Its ``[frozen]`` table starts at the base DEF and keeps
``base_layers``, ``pins`` and ``outline``, with met4, via3, via4 and met5 as
its layers. li1 and mcon are left out of those layers, because the check
counts each new contact from li1 to met1 as a change of both. The partial
run with its own ``--out`` gave:

::

  PASS  antenna      1 of 1 items passed, 134 s
  PASS  frozen       7 of 7 items passed, 267 s
  PASS  routing      6 of 6 items passed, 440 s
  PASS  rtl          7 of 7 items passed, 556 s
  PASS  lvs          11 of 11 items passed, 915 s
  PASS  drc          3 of 3 items passed, 1800 s
  SIGNOFF PARTIAL dfb-metal-eco (not signed off): 6 passed; not run: lock, ...

The frozen items read 0 changes each for ``base_layers``, ``pins``,
``outline`` and ``layer/met4``, ``layer/via3``, ``layer/via4`` and
``layer/met5``, and its figures were 0 cells added, removed, resized or
moved and 3 nets rerouted. The run was made at commit b1004a4 on the base
of ``flow/base.txt`` (``signoff run signoff/dfb_metal_eco.toml --only
frozen,routing,antenna,drc,lvs,rtl --out build/signoff/dfb-metal-eco``).
PARTIAL is the verdict of every run with ``--only``. The DRC check ran the
kit's KLayout deck with the SRAMs as black boxes, and density was not
checked.

The ``rtl`` check proves most compare points and rests 1,212 of 23,016 on
random cycles, as it does on the base.

4 Checks seen to fail
=====================

``make eco-metal-fails`` runs the stage on two bad changes: the rehearsal
with its spare moved one site east stops at ``change: 1 of cells differ
from the base``, and the rehearsal with the wire of ``net432`` dropped
stops at ``routing: 1 of shapes differ from the base, such as net432``.
``make eco-metal-masks-fails`` adds a met4 shape to a copy of the change's
GDS, and the comparison fails with met4 not allowed.

5 Not covered
=============

Neither the stage nor the partial run reads timing. On the change, the
setup slack at ``u_hist1.rd_rdata[4]`` went from 4.320 to 4.073 ns at ss
(func mode, wires extracted from the patched DEF by ``flow/extract.tcl``),
with the design's worst slack unchanged at +3.526 ns; that was read once,
outside the stage. The stage checks no connectivity of the routed nets,
which sign-off's routing and LVS checks did. Its own stops on a routing or
antenna violation were not seen to fail, and it cannot add diodes. A net
routed on met4 or met5 cannot yet be changed, since the stage does not keep
part of a net's wire.
