# Flight revision: the base limits with the flight figures of the requirements,
# hold uncertainty 60 ps and max transition 1.0 ns on core nets.
kind = "block"
kit = "sky130hd"
cells = 74000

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
max_slew_ns = 1.0
max_delay_ns = 13.3

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.06, 0.4]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.4]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.06, 0.4]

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
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0, sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0 }

[[goal]]
figure = "clocks_per_spectrum_channel"
value = "bench_spectrum_clocks / bench_channels"
max = 1.0

[[goal]]
figure = "bench_max_intend_latency_clocks"
max = 96

# Outline at RTL freeze: 46% utilization at an aspect of 1.6 gives a die of
# 3042.05 x 1901.28 um (5,783,790 um2); the bound keeps it from growing.
[[goal]]
figure = "die_area_um2"
max = 5790000
