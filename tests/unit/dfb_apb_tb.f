-DFUNCTIONAL
-DUNIT_DELAY=
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
rtl/dfb_pkg.sv
rtl/dfb_sync2.sv
rtl/dfb_reset_sync.sv
rtl/dfb_clock_gate.sv
rtl/dfb_sram_256x32.sv
rtl/dfb_apb.sv
rtl/dfb_regs.sv
tests/unit/dfb_apb_tb.sv
