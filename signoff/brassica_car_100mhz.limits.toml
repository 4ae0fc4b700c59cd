kind = "block"
kit = "sky130hd"
cells = 26000

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "pix_clk"
modes = ["func", "bist", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "hclk"
modes = ["func", "bist", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func", "bist", "capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "strobe_*"
modes = ["func", "bist", "capture"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "region_*"
modes = ["func", "bist", "capture"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 12.0]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.25

[[goal]]
figure = "bench_gpixels_per_s"
min = 1.6

[[goal]]
figure = "bench_line_latency_cycles"
max = 13

[[goal]]
figure = "bench_bist_cycles"
max = 8000

[[goal]]
figure = "die_area_um2"
max = 5100000
