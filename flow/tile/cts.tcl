# hvx_tile clock tree

source flow/common/setup.tcl

# Open the placement at SS and FF
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib $lib_files($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $stage_in

# Leave the north inputs' early edge to the ECO
set ::north_hold_deferred 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Take the router's own options from the tools' hook, where there is one
set cts_options {}
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
  source $::env(FLOW_HOOK)
}

# Put a buffer at every port, so that no port meets logic straight and the
# timing views see short port nets. The clocks and the inputs held by case
# analysis are left out.
buffer_ports -buffer_cell $port_buffer
detailed_placement

# Build the trees of clk and ring_clk from their south pins, with the clock
# gates in the clock cells' flavour
puts "clock gates: [set_clock_gate_flavour $clock_gate_flavour] given their $clock_gate_flavour twins"
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -apply_ndr $clock_ndr {*}$cts_options
set_propagated_clock [all_clocks]
set reports $stage_out/reports
file mkdir $reports
report_cts -out_file $reports/cts.rpt

# Check that every clock gate drives a tree of its own. A gate that drives
# registers straight would give them the gate's slow edge.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set net [[$inst findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![string match BUF* [$master getName]]} {
      error "clock gate [$inst getName] drives [[$iterm getInst] getName] ([$master getName]) without a buffer"
    }
  }
}
puts "clock gates: $gates, each driving its own tree"

# Read the constraints again, so that the port budgets count from the
# registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup at SS, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Report timing and the clock edges at the registers
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1 > $reports/skew.rpt
report_clock_skew -hold -digits 1 >> $reports/skew.rpt
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
foreach corner $repair_corners {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/hold_paths_$corner.rpt
}
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/limits.rpt
set slowest 0.0
foreach pin [all_registers -clock_pins] {
  set slowest [expr {max($slowest, [get_property $pin slew_max])}]
}
puts [format "largest clock slew at a register, SS: %.1f ps" $slowest]
report_design_area

save_stage
