# Dividend-CRE top: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the top's own estimate of 16,000

# Staggered scan clocks, shift and capture
[[timing.clock]]
name = ["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Core clock, 850 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Register-port clock, asynchronous to the core
[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Level inputs
[[timing.port]]
name = ["lvl0_*", "lvl1_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.530]

# Context-state load
[[timing.port]]
name = ["ctx_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.640]

# Rate output
[[timing.port]]
name = ["rate_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.590]

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Top share of 3% at 1.25 times full-load power
[limits]
ir_drop_pct = 1.9

# Both inputs on random dense 32x32 TUs, scaled to four lanes
[[goal]]
figure = "coefficients_per_cycle_at_four_lanes"
value = "bench_coefficients_per_cycle * 4 / bench_lanes"
min = 29.0

# 4x4 TU, last group in to rate out, no contention
[[goal]]
figure = "bench_latency_4x4_cycles"
max = 20

# Outline of the frozen floorplan: two rows of four tiles on the spine
[[goal]]
figure = "die_area_um2"
max = 140000
