# Bolson-HVX top, functional mode

# Clocks
set clk_period 680
set ring_period 5000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Functional mode
# Scan is off and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode uses the reset synchronizers, not their bypass.
set_case_analysis 0 [get_ports test_mode]

# Scan budgets
# The chains carry no data here, but the pins still meet the tiles' first and last flops.
# They get the tiles' budgets less the port buffer and wire to the tile (about 40 ps),
# rounded down to 290 ps in clk, as on the west edge, and to 2400 ps in ring_clk.
set scan_core 290
set scan_ring 2400

# Shared constraints
source constraints/bolson_hvx.sdc
