# Top with the ECO'd tile

source flow/common/setup.tcl
source flow/top/clock_balance.tcl
source flow/common/eco.tcl
source flow/top/window_tune.tcl

# Open the signed-off top at SS and FF with the ECO'd tile's views
open_corners $stage_in
set_propagated_clock [all_clocks]
puts "eco: $stage_in with the tile views of $tile_views"
set reports $stage_out/reports
file mkdir $reports

# Tune the tile windows again on the new views
set start [cell_masters]
set refill [tune_windows 0]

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
