# Bolson-HVX top, scan shift

# Clocks
# Both domains shift at 100 MHz.
set clk_period 10000
set ring_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Shift mode
# Every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Scan budgets
# The tester drives and samples the chains at 100 MHz. The tiles allow 5 ns at their scan
# pins, and up to 2 ns of that go to the link from a pin across the south strip to the
# first or last tile, which leaves 3 ns outside.
set scan_core 3000
set scan_ring 3000

# Shared constraints
# The functional budgets stand in shift too, and the 10 ns period meets them with ease.
source constraints/bolson_hvx.sdc
