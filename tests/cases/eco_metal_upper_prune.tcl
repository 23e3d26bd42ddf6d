# ============================================================================
# eco_metal_upper_prune.tcl : sink taken off a branch on met4
# ============================================================================

# The D input of u_pfb.hist2_rd_addr[1] leaves net1570 for the output of
# spare_c27_buf_0, 11 um away. The branch of net1570 that served it runs
# on met4, so pruning it would change the met4 and via3 masks.
set block [ord::get_db_block]
set moved [odb::dbNet_create $block eco_rd_addr_1]
[[$block findInst spare_c27_buf_0] findITerm X] connect $moved
set sink [[$block findInst {u_pfb.hist2_rd_addr\[1\]$_DFF_P_}] findITerm D]
$sink disconnect
$sink connect $moved
