.. ===========================================================================
.. 026_review_findings.rst : release 1.3 records read again
.. ===========================================================================

=================================================
Run 026: worst setup paths and document rendering
=================================================

1 Purpose
=========

The records and documents of release 1.3 (runs 023 to 025) were read again,
and three faults were found (review cases L1 to L3). The setup figures of
runs 024 and 025 were given without the paths that set them, and partly on
the wrong paths. Section 7 of the integration notes did not render. The
README called the planned cell count the size check's ceiling. This run
reads the sign-off reports of run 025 for the paths, adds a check that
renders every document, and corrects the documents. No layout, RTL,
constraint or flow file changes.

2 Worst Setup Paths
===================

The reports read are those of run 025 (commit b4a029b), from its build
folder: ``build/signoff/<level>/timing/<mode>/ss_100C_1v60/setup.rpt`` of
``dfb``, ``dfb-90`` and ``dfb-flight`` in modes func, shift and capture,
and the setup slacks of each level's ``build/signoff/<level>/report.json``.
The path cells were matched to their nets in ``build/eco_metal/dfb.v`` (A1)
and ``build/eco/flight.v``, and to the change through
``eco/metal/saturated.used`` and ``build/eco_metal/changed_nets.txt``. The
worst path of ``dfb`` is the same in all three modes::

  Startpoint: u_apb.req_addr[7]$_DFFE_PP_
  Endpoint: u_regs.ack_rdata[5]$_DFFE_PP0P_
  Path Group: path delay
       6   31.5265    0.9280    0.8618    3.9799 ^ _33979_/Y (sky130_fd_sc_hd__nor2_1)
       1   52.6670    0.8826    1.0928    5.0727 v spare_c06_nand2_1/Y (sky130_fd_sc_hd__nand2_1)
       1   40.2271    0.4177    1.4381    6.5108 v spare_c15_mux2_0/X (sky130_fd_sc_hd__mux2_1)
                               11.1000   11.1000   max_delay
                                          3.3837   slack (MET)

The required time is the 11.1 ns ``set_max_delay`` from ``apb_pclk`` to
``core_clk``, which every mode shares, so one path sets all three figures.
The worst path of each level and mode at ss is given in the next table,
with release 1.2's figure from run 019. The share is the delay of the
change's spares on the path, each with the wire into it, against the data
path from the launching pin. Slack is in ns.

==========  =======  ========================  ========================  ===================  =======  =======  ==============
Level       Mode     Start                     End                       Required time        1.2      1.3      Change's share
==========  =======  ========================  ========================  ===================  =======  =======  ==============
dfb         func     ``u_apb.req_addr[7]``     ``u_regs.ack_rdata[5]``   max delay 11.1 ns    +3.526   +3.384   2.531 of 7.431
dfb         shift    ``u_apb.req_addr[7]``     ``u_regs.ack_rdata[5]``   max delay 11.1 ns    +4.233   +3.384   2.531 of 7.431
dfb         capture  ``u_apb.req_addr[7]``     ``u_regs.ack_rdata[5]``   max delay 11.1 ns    +4.233   +3.384   2.531 of 7.431
dfb-90      func     ``u_acc.old_high_4[0]``   ``spare_c06_dff_0``       core_clk, 11.111 ns  +2.080   +1.407   1.764 of 8.435
dfb-90      shift    ``u_apb.req_addr[7]``     ``u_regs.ack_rdata[5]``   max delay 11.1 ns    +4.233   +3.384   2.531 of 7.431
dfb-90      capture  ``u_apb.req_addr[7]``     ``u_regs.ack_rdata[5]``   max delay 11.1 ns    +4.233   +3.384   2.531 of 7.431
dfb-flight  func     ``u_sig1.u_macro``        ``u_sig1.rd_rdata[1]``    core_clk, 13.333 ns  +3.525   +3.526   0 of 2.042
dfb-flight  shift    ``u_apb.req_addr[7]``     ``u_regs.ack_rdata[5]``   max delay 11.1 ns    +4.234   +3.773   1.268 of 7.042
dfb-flight  capture  ``u_apb.req_addr[7]``     ``u_regs.ack_rdata[5]``   max delay 11.1 ns    +4.234   +3.773   1.268 of 7.042
==========  =======  ========================  ========================  ===================  =======  =======  ==============

On the crossing path of ``dfb`` the change's nand2 and mux2 take 34% of the
delay, and the path enters through the STATUS read select ``_00822_``,
which the change loads. Behind it lie the half-cycle read of ``u_sig1``
in func mode (+3.526 ns) and the crossing into ``ack_rdata[3]``
(+4.227 ns). The 90 MHz grade's func path runs from the accumulator's sum
limit ``_03617_`` through six spares (21%), including the 1.2 mm event
wire, into the new register. The grade's next path (+2.008 ns, into
``u_rd.cel_data[25]``) runs through the readout's clamp ``_01359_``, which
the change also loads, and an FFT rotation path follows at +2.079 ns. The
flight ECO resized ``_33979_`` to a nor2_2, so the flight crossing path
runs through the INTEGRATIONS term ``_00889_`` and the mux2 (18%). The
flight func path is an SRAM read that the change does not touch.

The table and these paths are in the integration notes (section 7), and
the sentences of runs 024 and 025 and of the README are corrected. Runs 024
and 025 give the same A1 layout and the same figures for ``dfb`` and
``dfb-90``, so run 024's sentences rest on run 025's reports.

3 Documents
===========

Section 6 of the integration notes ended with a paragraph that ran onto the
title line of section 7 without a blank line. The renderer then took the
title and its underline as text of that paragraph, so section 7 and its
table vanished without a warning. The blank line is restored.

``scripts/check_docs.py`` renders every document that git tracks
(``git ls-files '*.rst'``), to a document tree and on to HTML, and fails on
any warning or error of the renderer. It also fails where a document's
numbered section titles do not run in order, where a file cannot be read,
and where rendering stops. ``make check-docs`` runs it, and the test
command runs it and ``make check-docs-fails``. On the documents of
release 1.3 (commit fbabd60, whose documents are those of commit debf330)
it failed on the lost section alone::

  FAIL doc/integration.rst:252: section '8 Spare Cells' follows '6 Test'
  check_docs: 32 documents, 207 numbered sections, 1 faults

The other 31 documents gave no warning or error. With the fix and this
record, the 33 documents pass::

  check_docs: 33 documents, 213 numbered sections, 0 faults

``make check-docs-fails`` writes two bad copies of the notes under
``build/docs/``, one with the blank line before section 7 removed again and
one with sections 4 and 5 swapped, and requires the check to fail on each
with these lines::

  FAIL build/docs/integration_joined.rst:353: section '8 Spare Cells' follows '6 Test'
  FAIL build/docs/integration_swapped.rst:103: section '5 Port Timing' follows '3 Supply'

The README called the planned 74,000 cells the size check's ceiling. The
check allows 1.5 times the planned figure, so it fails only above
111,000 synthesized cells, and the README and review case I4 now say so.
The synthesized count is 36,805.

4 Not Covered
=============

The document check does not compare any figure with its report, and it
does not open the pictures that the documents name. A last section that
runs into the paragraph before it leaves the numbers in order, so the check
finds that case only if the renderer warns. The test command was not run
in full. Only ``make check-docs`` and ``make check-docs-fails`` were run.
The README's description of the test command, its target table and its
list of review cases do not name the document check or cases L1 to L3 yet.
The paths and shares were taken from the reports once, and no check holds
the documents to them.
