# ============================================================================
# eco_metal_antenna.tcl : new net on two spare gates, no driver
# ============================================================================

# The inputs of spare_c20_buf_0 and spare_c02_buf_0, about 1.1 mm apart,
# leave their tie nets for one new net that nothing drives. Its met1 to
# met3 wire reaches no diffusion, so the two gates carry the whole wire
# and break the antenna ratios.
set block [ord::get_db_block]
set floating [odb::dbNet_create $block eco_floating]
foreach spare {spare_c20_buf_0 spare_c02_buf_0} {
  set input [[$block findInst $spare] findITerm A]
  $input disconnect
  $input connect $floating
}
