# Hand-off views of a routed level

source flow/common/setup.tcl

# Read the routed level at one corner, the top with the tiles through their
# views. Each corner is written in a session of its own: with several corners
# loaded, every view would get the slow corner's clock-to-output and hide hold
# misses in the level above.
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $stage_in
puts "views: $stage_in at $corner"

# Read the constraints without the port drivers, because the timing model
# would count the clock port's driving cell into every arc and make hold
# from the level look about 25 ps better above it than it is
set ::without_drivers 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set constraints $stage_out/${design}_$corner.sdc
write_sdc $constraints
set channel [open $constraints]
set drivers [regexp -all -line {^\s*set_driving_cell} [read $channel]]
close $channel
if {$drivers} {
  error "views: $drivers set_driving_cell lines are still in force"
}

# Extract the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_out/${design}_$corner.spef
read_spef $stage_out/${design}_$corner.spef
puts "views: wrote $stage_out/${design}_$corner.spef"

# Write the timing view
write_timing_model -library_name ${design}_$corner -cell_name $design $stage_out/${design}_$corner.lib
puts "views: wrote $stage_out/${design}_$corner.lib"

# Write the abstract and the netlist once, in the slow corner's session.
# Every layer that the level uses is blocked over its whole area, so the top
# crosses a tile on M7 only and lands its straps on the M6 supply pins.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_out/$design.lef
  puts "views: wrote $stage_out/$design.lef"
  write_verilog -remove_cells $filler_cells $stage_out/$design.v
  puts "views: wrote $stage_out/$design.v"
}
