-DFUNCTIONAL
-DUNIT_DELAY=
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
rtl/dfb_pkg.sv
rtl/dfb_sync2.sv
rtl/dfb_reset_sync.sv
rtl/dfb_clock_gate.sv
rtl/dfb_sram_256x32.sv
rtl/dfb_mult.sv
rtl/dfb_in.sv
rtl/dfb_seq.sv
rtl/dfb_mix_sine.sv
rtl/dfb_mix.sv
rtl/dfb_pfb.sv
rtl/dfb_fft_twiddle.sv
rtl/dfb_fft_stage.sv
rtl/dfb_fft.sv
rtl/dfb_det.sv
rtl/dfb_acc.sv
rtl/dfb_rd.sv
rtl/dfb_apb.sv
rtl/dfb_regs.sv
rtl/dfb.sv
rtl/dfb32.sv
tb/dfb_tb_model.sv
tb/dfb_tb.sv
tb/dfb32_tb.sv
