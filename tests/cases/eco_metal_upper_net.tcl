# ============================================================================
# eco_metal_upper_net.tcl : spare load on a net routed on met4
# ============================================================================

# u_noise1.rd_rdata[2] runs from its flop through a met4 leg and a met3
# trunk that passes within 5 um of spare_c03_buf_0. The spare input leaves
# its tie net for that read bit, and the output stays open, so the change
# adds a load to a net whose base wire reaches met4.
set block [ord::get_db_block]
set input [[$block findInst spare_c03_buf_0] findITerm A]
$input disconnect
$input connect [$block findNet {u_noise1.rd_rdata[2]}]
