# hvx_tile global route

source flow/common/setup.tcl

# Open the clock tree stage at SS and FF
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib $lib_files($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $stage_in

# Leave the north inputs' early edge to the ECO
set ::north_hold_deferred 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set reports $stage_out/reports
file mkdir $reports

# Route on M2 to M6 with the capacity that detailed routing can use
foreach {layers adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair what the routes cost, then route the changed nets again
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose
global_connect

# Report timing on the routes
estimate_parasitics -global_routing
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

save_stage
