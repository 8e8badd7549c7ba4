# Dividend-CRE tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                      # ceiling: twice the tile estimate of 26,000

# Scan clock, shift and capture
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Core clock, 850 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Tile share of 3% at 1.25 times full-load power
[limits]
ir_drop_pct = 0.5

# Dense 32x32 TU, steady state, scaled to four lanes
[[goal]]
figure = "tu32_cycles_at_four_lanes"
value = "bench_tu32_cycles * bench_lanes / 4"
max = 280

# Sustained 4x4 TUs, one result every 8 cycles or better
[[goal]]
figure = "bench_tile_4x4_interval"
max = 8

# Outline at 58% utilization of the L's rows, from the frozen RTL
[[goal]]
figure = "die_area_um2"
max = 10822
