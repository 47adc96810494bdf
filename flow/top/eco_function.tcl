# Top with the ECO'd tile

source flow/common/setup.tcl
source flow/top/clock_balance.tcl
source flow/common/eco.tcl

# Open the signed-off top at SS and FF with the ECO'd tile's views
open_corners $stage_in
set_propagated_clock [all_clocks]
puts "eco: $stage_in with the tile views of $tile_views"
set reports $stage_out/reports
file mkdir $reports
lassign [split $signal_layers -] bottom top

# Report slack and how far each tile's window moved
proc report_windows {label} {
  with_output_to_variable text { report_worst_slack -max -digits 1 }
  regexp {(-?[0-9.]+)} $text - setup
  with_output_to_variable text { report_worst_slack -min -digits 1 }
  regexp {(-?[0-9.]+)} $text - hold
  set worst {}
  foreach corner $::repair_corners {
    lappend worst [format "%s %+.1f ps" $corner \
      [report_tile_balance $corner $::tile_views $::reports/balance_${corner}_$label.rpt]]
  }
  puts [format "eco: %s: worst setup slack %.1f ps, worst hold slack %.1f ps, tile registers against the top's: %s" \
    $label $setup $hold [join $worst {, }]]
}

# Tune the tile windows again on the new views
# The rounds are those of the top's timing ECO: each sizes the cells that clock only a tile's
# pin for the best lesser of setup and hold at the tile's pins, and reroutes the resized cells'
# nets. A round that changes no cell ends the tuning. Fill is only taken out once a cell
# changes, so that a top whose windows still hold keeps its signed-off layout.
set start [cell_masters]
set refill 0
set ::north_touched {}
for {set round 1} {$round <= $window_rounds} {incr round} {
  time_routes $stage_out/routes.spef $repair_corners
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  report_windows window$round
  set before [cell_masters]
  tune_tile_windows clk $balance_buffers {*}$tile_window_margins $tile_pin_max_slew
  set swapped [llength [lmap {name master} [cell_masters] {
    if {[dict get $before $name] eq $master} continue
    set name
  }]]
  puts "eco: window round $round, $swapped cells changed"
  if {!$swapped} break
  if {!$refill} {
    remove_fillers
    set refill 1
  }
  global_route -start_incremental
  set changed [place_changed $before 1]
  set nets [unroute_nets $changed]
  puts "eco: window round $round, [llength $changed] cells moved or resized, $nets nets to route again"
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/drc.rpt -verbose 1
  if {[file size $reports/drc.rpt] > 0} {
    error "the router left violations, listed in $reports/drc.rpt"
  }
}

# List the cells whose master changed, with their masters in the log
set channel [open $stage_out/cells.txt w]
dict for {name master} [cell_masters] {
  if {[dict exists $start $name] && [dict get $start $name] ne $master} {
    puts $channel "resized $name"
    puts "eco: $name resized from [dict get $start $name] to $master"
  }
}
close $channel

# Fill the rows again
if {$refill} {
  filler_placement $filler_cells
  global_connect
}
check_placement -verbose

# Save the database, DEF and netlist before extraction
save_stage
write_verilog -remove_cells $filler_cells $stage_out/$design.v
puts "eco: wrote $stage_out/$design.v"

# Report timing on the extracted wires
time_routes $stage_out/$design.spef $repair_corners
puts "eco: wrote $stage_out/$design.spef"
report_windows after
report_checks -path_delay max -scenes SS -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
foreach corner $repair_corners {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/hold_paths_$corner.rpt
}
report_design_area
