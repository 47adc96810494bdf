# Bolson-HVX tile, scan shift

# Clocks
# Both domains shift at 100 MHz.
set clk_period 10000
set ring_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Shift mode
# Every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode takes the resets straight from the pins.
set_case_analysis 1 [get_ports test_mode]

# Scan budgets
# A chain runs from the last flop of one tile to the first of the next across the channel,
# so an input and an output budget add up to the period less setup uncertainty plus the
# hop's wire, as on the vector path: 10000 - 20 + 20 = 10000 ps, split evenly.
set scan_core 5000
set scan_ring 5000

# Shared constraints
# The functional budgets stand in shift too, and the 10 ns period meets them with ease.
source constraints/hvx_tile.sdc
