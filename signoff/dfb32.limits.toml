kind = "block"
kit = "sky130hd"
# Planned cells: twice the estimate of about 31,000 at N = 32, as for dfb.
cells = 62000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[timing]
max_slew_ns = 1.5
max_delay_ns = 13.3

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.04, 0.4]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.4]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.04, 0.4]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 4.7]

[[timing.port]]
name = ["cel_*"]
modes = ["func"]
output_ns = [0.0, 6.7]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
# 5 mW per SRAM at full activity; all nine are 256x32 parts.
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0 }

[[goal]]
figure = "clocks_per_spectrum_channel"
value = "bench_spectrum_clocks / bench_channels"
max = 1.0

[[goal]]
figure = "bench_max_intend_latency_clocks"
max = 96

# The outline is fixed from the synthesized area at 46% utilization and an
# aspect of 1.6. The bound is the die that 46% would give with nine 256x32
# macros (1.72 mm2) and standard cells and taps as large as those of dfb
# (0.55 mm2), so it bars a larger outline without fixing the derivative's own.
[[goal]]
figure = "die_area_um2"
max = 5050000
