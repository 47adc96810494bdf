# hvx_tile metal-only ECO on the spare tile

source flow/common/setup.tcl
source flow/common/eco.tcl
source flow/common/metal.tcl
source flow/metal.cfg.tcl

# Open the spare tile at SS and FF
open_corners $stage_in
puts "metal: starting from $stage_in"
set reports $stage_out/reports
file mkdir $reports

# Time the start on the extracted wires
# The constraints are read again on those wires, so that the port budgets
# count from the register nearest the mean, as in sign-off.
time_routes $reports/start.spef
read_sdc $::env(FLOW_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note every cell, its master and its place, and every endpoint's slack
set before [metal_cells]
set slacks [metal_endpoint_slacks]

# Rewire the spares
global_route -start_incremental
source $::env(METAL_EDITS)
puts "metal: [llength $::metal_used] spares used, [metal_unroute] nets to route again"

# Route the touched nets
# The fill stays, since no cell changes.
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -verbose 1
if {[file size $reports/drc.rpt] > 0} {
  error "the router left violations, listed in $reports/drc.rpt"
}

# Check that every cell kept its master and place
metal_check_cells $before
save_stage
set channel [open $stage_out/used.txt w]
puts $channel [join $::metal_used \n]
close $channel

# Report timing on the extracted wires
time_routes $reports/final.spef
read_sdc $::env(FLOW_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
metal_report_spares $reports

# List the endpoints that the new wires slowed, the edited registers among them
metal_compare_slacks $slacks [metal_endpoint_slacks] $metal_slack_report
report_design_area
