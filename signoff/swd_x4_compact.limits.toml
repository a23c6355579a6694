kind = "block"
kit = "ihp-sg13g2"
cells = 75000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# PORTS
[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# THROUGHPUT
# Four lanes, so the tile period is measured unscaled.
[[goal]]
figure = "bench_lanes"
min = 4
max = 4

[[goal]]
figure = "bench_tile_cycles"
max = 4352

[[goal]]
figure = "bench_fit_cycles"
max = 30000

[[goal]]
figure = "bench_bank_stalls"
max = 0

# OUTLINE
# At least 20% below the four-lane part's die of 3,006,424 um2.
[[goal]]
figure = "die_area_um2"
max = 2405000
