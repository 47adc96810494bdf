# Top clock tree

source flow/common/setup.tcl
source flow/top/clock_balance.tcl

# Open the placement at SS and FF
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib $lib_files($corner) { read_liberty -corner $corner $lib }
}
read_db $stage_in
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
puts "cts: $stage_in at [join $repair_corners { and }], tile views in $tile_views"
set block [ord::get_db_block]
set reports $stage_out/reports
file mkdir $reports

# Build the trees of clk and ring_clk from their south pins, with the clock gates in the clock
# cells' flavour
# The builder counts each tile's insertion delay from its view, so a tile's clock pin is reached
# that much before the top's registers.
puts "cts: [set_clock_gate_flavour $clock_gate_flavour] clock gates given their $clock_gate_flavour twins"
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -apply_ndr $clock_ndr
set_propagated_clock [all_clocks]
report_cts -out_file $reports/cts.rpt

# Read the constraints again, so that the port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $repair_corners {
  report_tile_balance $corner $tile_views $reports/balance_${corner}_tree.rpt
}

# Size the drivers of the tile clock pins
# The builder leaves some tiles' registers up to about 25 ps off the top's, which the north
# inputs cannot spare. Each tile pin's driver is sized so that its registers come nearest the aim
# at both corners; a whole buffer more would overshoot by 10 to 20 ps.
balance_tile_pins $repair_corners $tile_views $balance_buffers $balance_aims \
  {estimate_parasitics -placement} $balance_margin $balance_rounds
foreach corner $repair_corners {
  report_tile_balance $corner $tile_views $reports/balance_${corner}_tuned.rpt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup at SS, then hold at SS and FF
# scan_en and test_mode are left free here, so that the shift paths along the chains get their
# hold buffers too.
# Setup repair leaves the clock tree alone, which its last steps would change at the cost of the
# tiles' balance.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 $test_ports
detailed_placement
check_placement -verbose
global_connect

# Report timing, the clock edges and the tiles' balance
estimate_parasitics -placement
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
report_clock_skew -digits 1 > $reports/skew.rpt
report_clock_skew -hold -digits 1 >> $reports/skew.rpt
report_checks -path_delay max -scenes SS -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
foreach corner $repair_corners {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/hold_paths_$corner.rpt
}
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/limits.rpt
with_output_to_variable area { report_design_area }
puts [format "cts: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps, hold TNS %.1f ps,\
  tile registers against the top's: %s, %s" $setup $tns $hold $hold_tns [join $worst {, }] [string trim $area]]

save_stage
