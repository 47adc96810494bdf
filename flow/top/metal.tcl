# Top metal-only ECO, with the metal tile

source flow/common/setup.tcl
source flow/top/clock_balance.tcl
source flow/common/eco.tcl
source flow/common/metal.tcl
source flow/metal.cfg.tcl
source flow/top/window_tune.tcl

# Open the spare top at SS and FF with the metal tile's views
open_corners $stage_in
set_propagated_clock [all_clocks]
puts "metal: $stage_in with the tile views of $tile_views"
set reports $stage_out/reports
file mkdir $reports
lassign [split $signal_layers -] bottom top

# Time the tile windows on the new views
# A metal-only change cannot size the balance buffers, so the windows are only
# reported here, and sign-off judges them. The constraints are read again on
# the extracted wires, so that the port budgets count from the register nearest
# the mean, as in sign-off.
time_routes $stage_out/routes.spef $repair_corners
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_windows start

# Rewire the spares
set before [metal_cells]
set slacks [metal_endpoint_slacks]
global_route -start_incremental
source $::env(METAL_EDITS)
puts "metal: [llength $::metal_used] spares used, [metal_unroute] nets to route again"

# Route the touched nets
# The fill stays, since no cell changes.
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/drc.rpt -verbose 1
if {[file size $reports/drc.rpt] > 0} {
  error "the router left violations, listed in $reports/drc.rpt"
}

# Check that every cell kept its master and place
metal_check_cells $before
check_placement -verbose

# Save the database, DEF and netlist before extraction
save_stage
write_verilog -remove_cells $filler_cells $stage_out/$design.v
puts "metal: wrote $stage_out/$design.v"
set channel [open $stage_out/used.txt w]
puts $channel [join $::metal_used \n]
close $channel

# Report timing on the extracted wires
time_routes $stage_out/$design.spef $repair_corners
puts "metal: wrote $stage_out/$design.spef"
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_windows after
metal_report_spares $reports

# List the endpoints that the new wires slowed, the edited registers among them
metal_compare_slacks $slacks [metal_endpoint_slacks] $metal_slack_report
report_checks -path_delay max -scenes SS -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
foreach corner $repair_corners {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/hold_paths_$corner.rpt
}
report_design_area
