# Top detailed route

source flow/common/setup.tcl
source flow/top/clock_balance.tcl

# Open the global routes at SS and FF
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib $lib_files($corner) { read_liberty -corner $corner $lib }
}
read_db $stage_in
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
puts "route: $stage_in"
set reports $stage_out/reports
file mkdir $reports

# Route on the guides, M8 and M9 left to the grid
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/drc.rpt -verbose 1
set channel [open $reports/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: $violations router violations after the route"

# Check antennas
# The kit has no antenna rules, so this finds nothing unless the technology LEF gains them.
check_antennas -report_file $reports/antenna.rpt

# Fill every gap in the rows; the taps stay
filler_placement $filler_cells
global_connect
check_placement -verbose

# Save the database, DEF and netlist
save_stage
write_verilog -remove_cells $filler_cells $stage_out/$design.v
puts "route: wrote $stage_out/$design.v"

# Extract the routes and time them at each corner
extract_routes $stage_out/$design.spef
foreach corner $repair_corners {
  read_spef -corner $corner $stage_out/$design.spef
}
puts "route: wrote $stage_out/$design.spef"
with_output_to_variable text { report_worst_slack -max -digits 1 }
regexp {(-?[0-9.]+)} $text - setup
with_output_to_variable text { report_tns -max -digits 1 }
regexp {(-?[0-9.]+)} $text - tns
with_output_to_variable text { report_worst_slack -min -digits 1 }
regexp {(-?[0-9.]+)} $text - hold
with_output_to_variable text { report_tns -min -digits 1 }
regexp {(-?[0-9.]+)} $text - hold_tns
set worst {}
foreach corner $repair_corners {
  lappend worst [format "%s %+.1f ps" $corner [report_tile_balance $corner $tile_views $reports/balance_$corner.rpt]]
}
report_checks -path_delay max -scenes SS -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
foreach corner $repair_corners {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/hold_paths_$corner.rpt
}
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/limits.rpt
report_clock_skew -digits 1 > $reports/skew.rpt
with_output_to_variable area { report_design_area }
puts [format "route: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps, hold TNS %.1f ps,\
  tile registers against the top's: %s, %s" $setup $tns $hold $hold_tns [join $worst {, }] [string trim $area]]
