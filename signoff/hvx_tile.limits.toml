# Bolson-HVX tile limits

kind = "block"
kit = "asap7"

# Ceiling of twice the planned 40,000 cells at four slots
cells = 80000

# Static IR drop
# The specification allows 3% at 1.25 times virus power, and sign-off measures the
# virus power itself, so the two levels share 2.4%: 0.6% in the tile, 1.8% at the top.
[limits]
ir_drop_pct = 0.6

# Tiles route signals and carry their grid on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.68
uncertainty_ns = [0.008, 0.020]

# Ring clock, functional mode
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# Scan shift at 100 MHz in both domains
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# One vector per cycle at 1.47 GHz
[[goal]]
figure = "bench_vectors_per_cycle"
min = 1.0

[[goal]]
figure = "vector_rate_gps"
value = "bench_vectors_per_cycle / period_ns"
min = 1.47

# Tile outline at RTL freeze: the synthesized cell area at 62% utilization,
# 87.75 x 117.99 um, with half a percent for the placement grid
[[goal]]
figure = "die_area_um2"
max = 10400
