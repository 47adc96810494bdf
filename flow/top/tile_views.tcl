# Tile views for the top

source flow/common/setup.tcl

# Read the tile at one corner
# openroad writes these views from the tile's DEF: the router's own timing model gave 13 flag
# outputs of a trial tile a late clock-to-output 250 ps over its own timing of the same paths.
# Each corner is written in a session of its own: with several corners loaded, every view gets
# the slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
read_physical
read_libraries $corner
read_def $stage_in
puts "tile_views: $stage_in at $corner"

# Read the constraints without the port drivers
# write_timing_model counts the clock port's driving cell into every arc, which would make hold
# from the tile look about 25 ps better at the top than it is.
set ::without_drivers 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Check that no driving cell is left
set written $stage_out/${design}_$corner.sdc
write_sdc $written
set in [open $written]
set drivers [regexp -all -line {^\s*set_driving_cell} [read $in]]
close $in
if {$drivers} { error "tile_views: $drivers set_driving_cell lines are still in force" }

# Propagate the clocks behind a tree
# Before the tree, a port or a clock gate drives its registers' clock pins straight, and an ideal
# clock stands in for the tree: propagated, that one net would read hundreds of ps late.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict incr sinks [get_full_name [get_nets -of_objects $pin]]
}
set widest [tcl::mathfunc::max {*}[dict values $sinks]]
if {$widest <= 64} {
  set_propagated_clock [all_clocks]
  puts "tile_views: clocks propagated, at most $widest register clock pins a net"
} else {
  puts "tile_views: no clock tree yet ($widest register clock pins on one net), clocks ideal"
}

# Time the wires
# A routed tile is extracted, a placed one estimated from its placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  puts "tile_views: routed wires extracted"
} else {
  estimate_parasitics -placement
  puts "tile_views: wires estimated from the placement"
}

# Write the timing view
write_timing_model -library_name ${design}_$corner -cell_name $design $stage_out/${design}_$corner.lib
puts "tile_views: wrote $stage_out/${design}_$corner.lib"

# Write the abstract once, in the slow corner's session
# Every layer that the tile uses is blocked over its whole area. The top then crosses the tile on
# M7 only, and its straps land on the M6 supply pins.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_out/$design.lef
  puts "tile_views: wrote $stage_out/$design.lef"
}
