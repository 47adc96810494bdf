# Bolson-HVX top limits

kind = "block"
kit = "asap7"

# Ceiling of twice the planned 20,000 cells of the top's own logic
cells = 40000

# Static IR drop
# The specification allows 3% at 1.25 times virus power, and sign-off measures the
# virus power itself, so the two levels share 2.4%: 1.8% at the top, 0.6% in the tile.
[limits]
ir_drop_pct = 1.8

# The top routes signals up to M7, and M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# West edge, header vector in and the upstream hold
[[timing.port]]
name = ["hv_in_*"]
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

# East edge, header vector out
[[timing.port]]
name = ["hv_out_*"]
modes = ["func"]
output_ns = [0.0, 0.290]

# North edge, match interface
[[timing.port]]
name = ["act_*", "flag_*"]
modes = ["func"]
input_ns = [0.0, 0.442]
output_ns = [0.0, 0.442]

# South edge, ring host ports
[[timing.port]]
name = ["ring_req_*", "ring_rsp_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# One vector per cycle at 1.47 GHz
[[goal]]
figure = "bench_vectors_per_cycle"
min = 1.0

[[goal]]
figure = "vector_rate_gps"
value = "bench_vectors_per_cycle / period_ns"
min = 1.47

# Die outline at RTL freeze: eight tiles of 87.75 x 117.99 um in one row with
# their channels, the west and east bays and the south strip, 820.85 x 132.84 um,
# with half a percent for the placement grid
[[goal]]
figure = "die_area_um2"
max = 109500
