# ============================================================================
# eco_metal_spare_input.tcl : spare input under its own tie wire
# ============================================================================

# The A input of spare_c20_nand2_0 leaves its tie net for net433, which
# passes within 40 um. The tie wire runs on met1 across that pin to the
# other spares of the row, which leaves no place for a contact on it, so
# the stage drops that run and joins the tie wire again around the pin.
set block [ord::get_db_block]
set input [[$block findInst spare_c20_nand2_0] findITerm A]
$input disconnect
$input connect [$block findNet net433]
