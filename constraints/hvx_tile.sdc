# Bolson-HVX tile constraints

# Margins
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Loads
# Every port meets a neighbour's pin across a 10 um channel or a short wire of
# the top, which adds some 1.5 fF of wire and 0.5 fF of pin.
set_load 2 [all_inputs]
set_load 2 [all_outputs]

# Drivers
# Set without_drivers to leave them out where timing views are written.
if {![info exists ::without_drivers]} {
    source constraints/drivers.sdc
}

# Budgets from mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# West and east edges
# R6 of one tile feeds R0 of the next across the channel, so an input and an output
# budget add up to the period less setup uncertainty plus the hop's wire and buffers:
# 680 - 20 + 20 = 680 ps, split evenly.
set west_in [get_ports {hv_in_valid hv_in_data*}]
set east_out [get_ports {hv_out_valid hv_out_data*}]
set_input_delay {*}$core -max 340 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 340 $east_out
set_output_delay {*}$core -min 0 $east_out

# North edge, match interface
# The act inputs get the window that the top leaves them, counted from the tile's own mean
# arrival: the top's 442 ps, its port buffer and wire, and the derates on the top's longer clock
# paths (specification, Tile port budgets). The stages before the ECO set north_hold_deferred
# and keep the early edge at 0, because hold repair on estimated wires pads these chains past
# what the late edge allows. The ECO sizes them into the window on extracted wires.
set act_late 498
set act_early [expr {[info exists ::north_hold_deferred] ? 0 : -8}]
set_input_delay {*}$core -max $act_late [get_ports act_in*]
set_input_delay {*}$core -min $act_early [get_ports act_in*]
set_output_delay {*}$core -max 482 [get_ports flag_out*]
set_output_delay {*}$core -min 0 [get_ports flag_out*]

# South edge, ring
# Stops are registered at both ends of each link, so each side gets half a ring_clk period.
set ring_in [get_ports ring_in_*]
set ring_out [get_ports ring_out_*]
set_input_delay {*}$ring -max 2500 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 2500 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Resets
# rst_n comes from the top's distribution register in the south strip, a hop like the
# one between tiles. ring_rst_n comes from the ring's, and gets half a ring_clk period.
set_input_delay {*}$core -max 340 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max 2500 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# Scan chains
# Chains 0 to 7 shift in clk, 8 and 9 in ring_clk. The mode sets the budgets.
foreach {clock chains budget} [list $core {0 1 2 3 4 5 6 7} $scan_core $ring {8 9} $scan_ring] {
    set chain_in [get_ports [lmap chain $chains { string cat scan_in\[ $chain \] }]]
    set chain_out [get_ports [lmap chain $chains { string cat scan_out\[ $chain \] }]]
    set_input_delay {*}$clock -max $budget $chain_in
    set_input_delay {*}$clock -min 0 $chain_in
    set_output_delay {*}$clock -max $budget $chain_out
    set_output_delay {*}$clock -min 0 $chain_out
}

# Configuration words, ring_clk to clk
set words [get_cells u_cfg/*word_q*]
# The datapath reads the words straight from their ring_clk flops. A word changes only
# while the pipe is drained, so no vector samples it while it moves. Bound the paths to
# one ring_clk period.
set_max_delay -ignore_clock_latency -from $words -to [get_clocks clk] $ring_period
# No vector samples a word as it changes, so there is no hold requirement.
set_false_path -hold -from $words -to [get_clocks clk]
