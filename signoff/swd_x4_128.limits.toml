kind = "block"
kit = "ihp-sg13g2"
cells = 75000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
# Core clock 128 MHz, four times a 32 MHz receive sample clock.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.8125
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
# The die of the four-lane part, 1,986.72 x 1,513.26 um, so the grade takes its place on the chip.
[[goal]]
figure = "die_area_um2"
min = 3006300
max = 3006550
