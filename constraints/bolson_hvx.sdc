# Bolson-HVX top constraints

# Margins
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Loads
# Every port meets a neighbouring block's port buffer up to about 25 um from the
# die edge, which adds some 4 fF of wire and 1 fF of pin.
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Drivers
# Set without_drivers to leave them out where timing views are written.
if {![info exists ::without_drivers]} {
    source constraints/drivers.sdc
}

# Budgets from mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# West edge, vectors and hold
set west_in [get_ports {hv_in_valid hv_in_data* hv_in_parity*}]
set_input_delay {*}$core -max 290 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 290 [get_ports hv_in_hold]
set_output_delay {*}$core -min 0 [get_ports hv_in_hold]

# East edge, vectors out
set_output_delay {*}$core -max 290 [get_ports hv_out_*]
set_output_delay {*}$core -min 0 [get_ports hv_out_*]

# North edge, match interface
set_input_delay {*}$core -max 442 [get_ports act_t*]
set_input_delay {*}$core -min 0 [get_ports act_t*]
set_output_delay {*}$core -max 442 [get_ports flag_t*]
set_output_delay {*}$core -min 0 [get_ports flag_t*]

# South edge, ring host
set host_in [get_ports {ring_req_valid ring_req_op* ring_req_tile* ring_req_addr* ring_req_wdata*}]
set host_out [get_ports {ring_req_ready ring_rsp_*}]
set_input_delay {*}$ring -max 2500 $host_in
set_input_delay {*}$ring -min 0 $host_in
set_output_delay {*}$ring -max 2500 $host_out
set_output_delay {*}$ring -min 0 $host_out

# Scan chains
# Chains 0 to 7, 10 and 11 shift in clk, 8, 9 and 12 in ring_clk. The mode sets the budgets.
foreach {clock chains budget} [list $core {0 1 2 3 4 5 6 7 10 11} $scan_core $ring {8 9 12} $scan_ring] {
    set chain_in [get_ports [lmap chain $chains { string cat scan_in\[ $chain \] }]]
    set chain_out [get_ports [lmap chain $chains { string cat scan_out\[ $chain \] }]]
    set_input_delay {*}$clock -max $budget $chain_in
    set_input_delay {*}$clock -min 0 $chain_in
    set_output_delay {*}$clock -max $budget $chain_out
    set_output_delay {*}$clock -min 0 $chain_out
}

# Core reset pin
# rst_n is asynchronous and feeds only the core reset synchronizer, and its bypass in test
# mode. Bound it to one clk period so that the pin stays near the synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# The synchronizer resamples the pin, so there is no hold requirement on it.
set_false_path -hold -from [get_ports rst_n]

# Ring reset pin
# ring_rst_n is asynchronous. It feeds the ring reset synchronizer and its bypass,
# bounded to one ring_clk period.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks ring_clk] $ring_period
# It also forces the drain request ahead of that request's synchronizer in the clk domain,
# bounded to one clk period.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins u_drain_ctrl/u_request_sync/meta*/D] $clk_period
# Both destinations resample the pin, so there is no hold requirement on it.
set_false_path -hold -from [get_ports ring_rst_n]

# Drain request, ring_clk to clk
# The request is a level that a two-flop synchronizer resamples. Bound it to one clk period.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins u_drain_ctrl/u_request_sync/meta*/D] $clk_period
# The synchronizer resamples it, so there is no hold requirement.
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins u_drain_ctrl/u_request_sync/meta*/D]

# Drain acknowledge, clk to ring_clk
# The acknowledge is a level that a two-flop synchronizer resamples. Bound it to one ring_clk period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_ring_master/u_ack_sync/meta*/D] $ring_period
# The synchronizer resamples it, so there is no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_pins u_ring_master/u_ack_sync/meta*/D]

# Drain violation, clk to ring_clk
# The sticky violation flag is a level that a two-flop synchronizer resamples. Bound it to one
# ring_clk period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_ring_master/u_violation_sync/meta*/D] $ring_period
# The synchronizer resamples it, so there is no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_pins u_ring_master/u_violation_sync/meta*/D]
