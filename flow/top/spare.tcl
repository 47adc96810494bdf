# Top spare cells, with the spare tile

source flow/common/setup.tcl
source flow/top/clock_balance.tcl
source flow/common/eco.tcl
source flow/common/spare.tcl
source flow/top/window_tune.tcl
source flow/spare.cfg.tcl

# Open the release 1.3 top at SS and FF with the spare tile's views
open_corners $stage_in
set_propagated_clock [all_clocks]
puts "spare: $stage_in with the tile views of $tile_views"
set reports $stage_out/reports
file mkdir $reports
lassign [split $signal_layers -] bottom top

# Find the bays and the south strip around the tiles
set block [ord::get_db_block]
set core [$block getCoreArea]
set tiles_x0 1e9
set tiles_x1 -1e9
set tiles_y0 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set tiles_x0 [expr {min($tiles_x0, [um [$box xMin]])}]
  set tiles_x1 [expr {max($tiles_x1, [um [$box xMax]])}]
  set tiles_y0 [expr {min($tiles_y0, [um [$box yMin]])}]
}
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set west [list $core_x0 $core_y0 [expr {$tiles_x0 - 1.0}] $core_y1]
set east [list [expr {$tiles_x1 + 1.0}] $core_y0 $core_x1 $core_y1]
set strip [list [expr {$tiles_x0 - 1.0}] $core_y0 [expr {$tiles_x1 + 1.0}] [expr {$tiles_y0 - 1.0}]]
puts [format "spare: bays end at x %.1f and start at x %.1f um, strip below y %.1f um" \
  [lindex $west 2] [lindex $east 0] [lindex $strip 3]]

# Lay out the cluster sites
# The bays hold the ingress and egress registers: two columns 12 um apart and
# rows 14.5 um apart, with a third column between them. The strip holds one
# row of sites 20 um apart, and two more beside the registers of the ring
# master and of the drain control each. The ring master's links spread its
# other cells along the strip.
set base [concat [spare_grid $west 12.0 14.5] [spare_grid $east 12.0 14.5] [spare_grid $strip 20.0 20.0]]
set dense [concat [spare_grid $west 12.0 14.5 1] [spare_grid $east 12.0 14.5 1]]
set strip_y [expr {([lindex $strip 1] + [lindex $strip 3]) / 2}]
foreach pattern {u_ring_master* u_drain_ctrl*} {
  lassign [unit_box $pattern 1] x0 y0 x1 y1
  set middle [expr {($x0 + $x1) / 2}]
  lappend dense [list [expr {$middle - 5.0}] $strip_y] [list [expr {$middle + 5.0}] $strip_y]
  puts [format "spare: %s spans x %.1f to %.1f um" $pattern $x0 $x1]
}
puts "spare: [llength $base] base sites and [llength $dense] sites near the units"

# Create the clusters in free sites
remove_fillers
global_route -start_incremental
lassign [spare_place_clusters $base $dense] clusters spares

# Route the tie nets
global_route -end_incremental -congestion_report_file $reports/congestion_spare.rpt
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/drc_spare.rpt -verbose 1
if {[file size $reports/drc_spare.rpt] > 0} {
  error "the router left violations, listed in $reports/drc_spare.rpt"
}

# Tune the tile windows again on the spare tile's views
set start [cell_masters]
tune_windows 1

# List the spares and what the stage added and resized
spare_write_lists $spares
set channel [open $stage_out/cells.txt a]
dict for {name master} [cell_masters] {
  if {[dict exists $start $name] && [dict get $start $name] ne $master} {
    puts $channel "resized $name"
    puts "spare: $name resized from [dict get $start $name] to $master"
  }
}
close $channel

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement -verbose

# Save the database, DEF and netlist before extraction
save_stage
write_verilog -remove_cells $filler_cells $stage_out/$design.v
puts "spare: wrote $stage_out/$design.v"

# Report timing on the extracted wires
time_routes $stage_out/$design.spef $repair_corners
puts "spare: wrote $stage_out/$design.spef"
report_windows after
report_checks -path_delay max -scenes SS -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
foreach corner $repair_corners {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/hold_paths_$corner.rpt
}
report_design_area
