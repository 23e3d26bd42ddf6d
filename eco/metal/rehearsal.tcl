# ============================================================================
# rehearsal.tcl : spare buffer into net433, no change of logic
# ============================================================================

# net433 carries SRAM read bit u_hist1 dout1[4] for 844 um, from its inverter
# below the south macro row to the capture flop, which stands within 40 um of
# spare_c20_buf_0. Its wire stays on met1 to met3, so the whole net can be
# routed again without touching the upper masks.
set block  [ord::get_db_block]
set spare  [$block findInst spare_c20_buf_0]
set net    [$block findNet net433]
set sinks  [list {u_hist1.rd_rdata[4]$_DFF_P_} D]

# spare input from its tie net to the long net
set input [$spare findITerm A]
$input disconnect
$input connect $net

# sinks behind the spare output
set buffered [odb::dbNet_create $block net433_buffered]
[$spare findITerm X] connect $buffered
foreach {name pin} $sinks {
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect $buffered
}
