# Top global route

source flow/common/setup.tcl
source flow/top/clock_balance.tcl

# Open the clock tree stage at SS and FF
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
puts "grt: $stage_in on $signal_layers, clocks on $clock_layers"
set reports $stage_out/reports
file mkdir $reports

# Route up to M7 with the capacity that detailed routing can use
foreach {layers adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Size the drivers of the tile clock pins again on the routed clock wires
estimate_parasitics -global_routing
balance_tile_pins $repair_corners $tile_views $balance_buffers $balance_aims \
  {estimate_parasitics -global_routing} $balance_margin $balance_rounds

# Repair what the routes cost, then route the changed nets again
# As after the tree, scan_en and test_mode are free during the repair.
# Setup repair leaves the clock tree alone, which its last steps would change at the cost of the
# tiles' balance.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set test_ports [get_ports {scan_en test_mode}]
global_route -start_incremental
unset_case_analysis $test_ports
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 $test_ports
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose
global_connect

# Report timing and the tiles' balance on the routes
estimate_parasitics -global_routing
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
with_output_to_variable area { report_design_area }
puts [format "grt: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps, hold TNS %.1f ps,\
  tile registers against the top's: %s, %s" $setup $tns $hold $hold_tns [join $worst {, }] [string trim $area]]

save_stage
