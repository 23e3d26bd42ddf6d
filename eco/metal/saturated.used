# ============================================================================
# saturated.used : spare cells that saturated.tcl connects
# ============================================================================
spare_c07_mux2_0    detector limit on a valid bin
spare_c07_aoi21_0   either accumulator event, active low
spare_c07_nand2_2   any event
spare_c07_buf_1     event driver across the die
spare_c03_nand2_0   readout limit on a sent word, active low
spare_c03_buf_0     readout event driver to c07
spare_c06_buf_0     event receiver
spare_c06_nand2_0   STATUS write of 1 to bit 5, active low
spare_c06_aoi21_0   next state, active low
spare_c06_inv_0     next state
spare_c06_dff_0     STATUS.saturated register, scan chain 2
spare_c06_nand2_1   STATUS read term, active low
spare_c15_mux2_0    INTEGRATIONS term gated by the STATUS term
