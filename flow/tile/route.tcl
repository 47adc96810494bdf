# hvx_tile detailed route

source flow/common/setup.tcl

# Open the global routes at SS and FF
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib $lib_files($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $stage_in
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set reports $stage_out/reports
file mkdir $reports

# Route on the guides, and stop on any violation that the router leaves
detailed_route -output_drc $reports/drc.rpt -verbose 1
if {[file size $reports/drc.rpt] > 0} {
  error "the router left violations, listed in $reports/drc.rpt"
}

# Check antennas. The kit has no antenna rules, so this counts nothing
# unless the technology LEF gains them.
check_antennas -report_file $reports/antenna.rpt

# Fill every gap in the rows; the taps stay
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage

# Extract the wires and report timing on them
extract_routes $stage_out/$design.spef
read_spef $stage_out/$design.spef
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
report_clock_skew -digits 1 > $reports/skew.rpt
report_design_area
