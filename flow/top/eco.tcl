# Top timing ECO on the routed top

source flow/common/setup.tcl
source flow/top/clock_balance.tcl
source flow/common/north_tune.tcl
source flow/common/eco.tcl

# Open the routes at SS and FF
open_corners $stage_in
set_propagated_clock [all_clocks]
puts "eco: $stage_in"
set reports $stage_out/reports
file mkdir $reports

# Report slack and the tiles' clock balance
proc report_stage {label} {
  with_output_to_variable text { report_worst_slack -max -digits 1 }
  regexp {(-?[0-9.]+)} $text - setup
  with_output_to_variable text { report_tns -max -digits 1 }
  regexp {(-?[0-9.]+)} $text - tns
  with_output_to_variable text { report_worst_slack -min -digits 1 }
  regexp {(-?[0-9.]+)} $text - hold
  with_output_to_variable text { report_tns -min -digits 1 }
  regexp {(-?[0-9.]+)} $text - hold_tns
  set worst {}
  foreach corner $::repair_corners {
    lappend worst [format "%s %+.1f ps" $corner \
      [report_tile_balance $corner $::tile_views $::reports/balance_${corner}_$label.rpt]]
  }
  puts [format "eco: %s: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps, hold TNS %.1f ps,\
    tile registers against the top's: %s" $label $setup $tns $hold $hold_tns [join $worst {, }]]
}

# Repair in rounds, each timed on the wires that the last one routed
lassign [split $signal_layers -] bottom top
set test_ports [get_ports {scan_en test_mode}]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  time_routes $stage_out/routes.spef $repair_corners

  # Read the constraints again, so that the port budgets count from the register that is nearest
  # the mean on these wires, as in sign-off
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  report_stage round$round

  # Note each cell and its master before the changes
  remove_fillers
  set before [cell_masters]

  # Size the ring_clk tiles' drivers in the first round, then repair setup and hold
  # The routes move the tiles' ring_clk pins by up to 20 ps from the global routes' estimate. The
  # clk pins keep their drivers: sized again here, their new routes moved them by more than the
  # sizing gained. As before, scan_en and test_mode are free during the repair, and setup repair
  # leaves the clock tree alone.
  global_route -start_incremental
  if {$round == 1} {
    set early [tune_tile_pins $repair_corners $tile_views $balance_buffers $balance_aims \
      {error "eco: a tile clock pin shares its driver"} $balance_margin ring_clk]
    delay_tile_pins $early [lindex $balance_buffers 0]
  }

  # Bring each tile nearest its aims on these wires by the flavour of its own clock cells
  tune_tile_flavours $repair_corners $tile_views $balance_aims

  # Size the north input chains into the window that each tile's clock leaves them
  tune_north_inputs act_t* $north_buffers $north_delay_cells $north_setup_margin $north_hold_margin \
    $north_flavour
  tune_north_inputs act_t* $north_buffers $north_delay_cells {*}$north_hold_first $north_flavour

  # Keep the repairs off the tuned chains
  # Hold repair, with its larger margin, would pad them with LVT cells past what setup allows.
  lassign [north_chains act_t*] chain_cells chain_nets
  set_dont_touch $chain_cells
  set_dont_touch $chain_nets
  unset_case_analysis $test_ports
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  set_case_analysis 0 $test_ports
  unset_dont_touch $chain_cells
  unset_dont_touch $chain_nets

  # Legalize the new and resized cells
  set changed [place_changed $before]

  # Route the nets of the changed cells again
  set nets [unroute_nets $changed]
  puts "eco: round $round, [llength $changed] cells new or resized, $nets nets to route again"
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/drc.rpt -verbose 1
}

# Place each tile's clk registers in the window that its own pins leave, on the routed wires
# The repairs are done. Each round sizes the cells that clock only a tile's pin for the best lesser
# of setup and hold at the tile's pins, and routes the nets of the resized cells again; a cell that
# only changed its flavour keeps its wires. A round that changes no cell ends the tuning.
for {set round 1} {$round <= $window_rounds} {incr round} {
  time_routes $stage_out/routes.spef $repair_corners
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  report_stage window$round
  set before [cell_masters]
  tune_tile_windows clk $balance_buffers {*}$tile_window_margins $tile_pin_max_slew
  set swapped [llength [lmap {name master} [cell_masters] {
    if {[dict get $before $name] eq $master} continue
    set name
  }]]
  puts "eco: window round $round, $swapped cells changed"
  if {!$swapped} break
  global_route -start_incremental
  set changed [place_changed $before 1]
  set nets [unroute_nets $changed]
  puts "eco: window round $round, [llength $changed] cells moved or resized, $nets nets to route again"
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/drc.rpt -verbose 1
}
set channel [open $reports/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco: $violations router violations after the route"

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement -verbose

# Save the database, DEF and netlist before extraction, which drops the router's patches
save_stage
write_verilog -remove_cells $filler_cells $stage_out/$design.v
puts "eco: wrote $stage_out/$design.v"

# Report timing on the extracted wires
time_routes $stage_out/$design.spef $repair_corners
puts "eco: wrote $stage_out/$design.spef"
report_stage after
report_checks -path_delay max -scenes SS -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
foreach corner $repair_corners {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/hold_paths_$corner.rpt
}
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/limits.rpt
report_clock_skew -digits 1 > $reports/skew.rpt
report_design_area
