kind = "block"
kit = "sky130hd"
cells = 76000
related_clocks = [["clk", "cfg_clk"]]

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

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0 }

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

[[timing.port]]
name = ["clk", "cfg_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "px_*"
modes = ["func"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 5.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[goal]]
figure = "bench_pixels_per_cycle"
min = 8.0

[[goal]]
figure = "bench_dropped_candidates"
max = 0

# the compact derivative's outline: 65% utilization (standard cells and macros over the core), 1.5:1
[[goal]]
figure = "die_area_um2"
min = 4.87e6
max = 5.07e6
