# Bolson-HVX tile, functional mode

# Clocks
set clk_period 680
set ring_period 5000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Functional mode
# Scan is off and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes the resets through the tile's distribution registers.
set_case_analysis 0 [get_ports test_mode]

# Scan budgets
# The chains carry no data here, but still link flops of neighbouring tiles once they are
# stitched. They get the budgets of the vector and ring hops.
set scan_core 340
set scan_ring 2500

# Shared constraints
source constraints/hvx_tile.sdc
