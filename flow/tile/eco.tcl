# hvx_tile timing ECO on the routed tile

source flow/common/setup.tcl
source flow/common/eco.tcl

# Open the tile at SS and FF
open_corners $stage_in
puts "eco: starting from $stage_in"
set reports $stage_out/reports
file mkdir $reports

# Take the router's own options from the tools' hook, where there is one
set eco_setup_options {}
set eco_hold_options {}
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
  source $::env(FLOW_HOOK)
}

# Time the wires by the tile's own extraction
# That drops the router's patches, which the detailed route below puts back.
# Sign-off's parasitics are never read here, so that a rebuild after a sign-off
# run gives the same tile as a clean checkout.
time_routes $reports/start.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair in rounds, each timed on the wires that the last one routed
source flow/common/north_tune.tcl
for {set round 1} {$round <= $eco_rounds} {incr round} {
  puts "eco: round $round"

  # Note each cell and its master before the repair
  remove_fillers
  set before [cell_masters]

  # Repair what is left of setup and hold with sizes and buffers, on the
  # failing paths alone, so that a tile that meets timing comes out unchanged
  global_route -start_incremental

  # Size the north input chains into their window
  tune_north_inputs act_in* $north_buffers $north_delay_cells $north_setup_margin $north_hold_margin \
    $north_flavour

  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning {*}$eco_setup_options
  repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options

  # Legalize the new and resized cells
  set changed [place_changed $before]
  puts "eco: [llength $changed] cells new or resized"

  # Route the nets of the changed cells again
  set nets [unroute_nets $changed]
  puts "eco: $nets nets to route again"
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  detailed_route -output_drc $reports/drc.rpt -verbose 1
  if {[file size $reports/drc.rpt] > 0} {
    error "the router left violations, listed in $reports/drc.rpt"
  }

  # Fill the rows again
  filler_placement $filler_cells
  global_connect
  check_placement -verbose

  # Time the new routes for the next round
  if {$round < $eco_rounds} {
    time_routes $reports/round$round.spef
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
  }

}

save_stage

# Extract the wires and report timing on them
time_routes $stage_out/$design.spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
foreach corner $repair_corners {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/hold_paths_$corner.rpt
}
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/limits.rpt
report_design_area
