# ============================================================================
# saturated.tcl : STATUS.saturated on spare cells, revision A1
# ============================================================================

# The events are taken where the base netlist already decides each limit.
# Each net was matched to its RTL expression by simulation of its cone and
# is proved by the equivalence check of the changed netlist.
#
#   _03968_             not |shifted[35:31] in u_det (detector limit)
#   _03617_             high_sum[15] in u_acc (accumulator limit)
#   _01359_             word_clamp in u_rd (sat32 negative limit)
#   _01068_             register_write && status_hit in u_regs
#   _00822_             STATUS read select of the ack_rdata multiplexer
#   _00889_             INTEGRATIONS term of ack_rdata[5], active low
#
# Cluster c07 (2086, 1168) lies between the detector's limit and the
# accumulator's valid_2 and valid_4 flops, c03 (2327, 1271) beside the
# readout's last pipeline stage, c06 (1068, 1347) among the STATUS flops
# and c15 (1159, 1470) beside ack_rdata[5]. The event crosses the die
# from c07 to c06 (about 1.2 mm) between the buf_8 cells of both.

set block [ord::get_db_block]

proc rewire {inst pin net} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst] findITerm $pin]
  if {$iterm eq "NULL"} { error "saturated: no pin $inst/$pin" }
  set target [$block findNet $net]
  if {$target eq "NULL"} { set target [odb::dbNet_create $block $net] }
  $iterm disconnect
  $iterm connect $target
}

# ============================================================================
# Events
# ============================================================================

# detector limit on a bin that the accumulator adds
rewire spare_c07_mux2_0 S  _03968_
rewire spare_c07_mux2_0 A0 u_acc.valid_2
rewire spare_c07_mux2_0 X  saturated_detector

# either limit in the accumulator, active low
rewire spare_c07_aoi21_0 A1 u_acc.valid_4
rewire spare_c07_aoi21_0 A2 _03617_
rewire spare_c07_aoi21_0 B1 saturated_detector
rewire spare_c07_aoi21_0 Y  saturated_accumulator_n

# readout limit on a cell word that is sent, active low, driven the 370 um
# to c07 by a buf_8, since the nand2_1 alone gave it 1.22 ns at ss
rewire spare_c03_nand2_0 A {u_rd.pipe_valid[4]}
rewire spare_c03_nand2_0 B _01359_
rewire spare_c03_nand2_0 Y saturated_readout_near
rewire spare_c03_buf_0   A saturated_readout_near
rewire spare_c03_buf_0   X saturated_readout_n

# any event, driven across the die
rewire spare_c07_nand2_2 A saturated_accumulator_n
rewire spare_c07_nand2_2 B saturated_readout_n
rewire spare_c07_nand2_2 Y saturated_event
rewire spare_c07_buf_1   A saturated_event
rewire spare_c07_buf_1   X saturated_event_wire

# The wire ends on a buf_8 rather than the a21oi, because a 1.2 mm run on
# met1 to met3 into one small gate breaks the antenna ratio.
rewire spare_c06_buf_0 A saturated_event_wire
rewire spare_c06_buf_0 X saturated_event_local

# ============================================================================
# STATUS bit 5
# ============================================================================

# next state: event, or held unless written with 1
rewire spare_c06_nand2_0 A _01068_
rewire spare_c06_nand2_0 B {u_apb.req_wdata[5]}
rewire spare_c06_nand2_0 Y saturated_keep
rewire spare_c06_aoi21_0 A1 saturated_keep
rewire spare_c06_aoi21_0 A2 {u_regs.status_sticky\[5\]}
rewire spare_c06_aoi21_0 B1 saturated_event_local
rewire spare_c06_aoi21_0 Y  saturated_next_n
rewire spare_c06_inv_0   A saturated_next_n
rewire spare_c06_inv_0   Y saturated_next

# register on the STATUS flops' clock leaf, reset and scan enable
rewire spare_c06_dff_0 D       saturated_next
rewire spare_c06_dff_0 CLK     clknet_leaf_126_core_clk
rewire spare_c06_dff_0 RESET_B net2801
rewire spare_c06_dff_0 SCE     net2491
rewire spare_c06_dff_0 Q       {u_regs.status_sticky\[5\]}

# Chain 2 runs status_sticky[1] to status_sticky[4]; the new flop goes
# between them, so the chain grows from 1055 to 1056 flops.
rewire spare_c06_dff_0 SCD {u_regs.status_sticky[1]}
rewire {u_regs.status_sticky[4]$_DFF_PP0_} SCD {u_regs.status_sticky\[5\]}

# ============================================================================
# Read-back
# ============================================================================

# Both terms of ack_rdata[5] are active low, so the INTEGRATIONS term is
# passed only while the STATUS term is high. The mux2's A0 stays tied low.
# The STATUS term is formed in c06, because the read select comes from a
# nor2_1 beside it that cannot drive the 160 um to c15 (1.78 ns at ss).
rewire spare_c06_nand2_1 A _00822_
rewire spare_c06_nand2_1 B {u_regs.status_sticky\[5\]}
rewire spare_c06_nand2_1 Y saturated_read_n
rewire spare_c15_mux2_0  S  saturated_read_n
rewire spare_c15_mux2_0  A1 _00889_
rewire spare_c15_mux2_0  X  saturated_read_term
rewire _34048_ C saturated_read_term
