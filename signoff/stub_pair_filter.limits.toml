kind = "block"
kit = "sky130hd"
cells = 38000

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.375]

# Scan capture runs on the tester's clock, as shift does.
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

# PORT BUDGETS

[[timing.port]]
name = "stub_*"
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "pair_ready"
modes = ["func"]
input_ns = [0.0, 8.1]

[[timing.port]]
name = "pair_data*"
modes = ["func"]
output_ns = [0.0, 8.1]

[[timing.port]]
name = "pair_valid"
modes = ["func"]
output_ns = [0.0, 8.1]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# POWER AND ROUTING

[limits]
ir_drop_pct = 3

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# PERFORMANCE

[[goal]]
figure = "bench_pairs_per_cycle"
min = 0.98

[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# OUTLINE
# Die of the frozen base floorplan at 44% utilization, 1.6:1.

[[goal]]
figure = "die_area_um2"
max = 2637500
