# hvx_tile spare cells on the signed-off tile

source flow/common/setup.tcl
source flow/common/eco.tcl
source flow/common/spare.tcl
source flow/spare.cfg.tcl

# Open the release 1.3 tile at SS and FF
open_corners $stage_in
puts "spare: starting from $stage_in"
set reports $stage_out/reports
file mkdir $reports
time_routes $reports/start.spef
read_sdc $::env(FLOW_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Lay out the cluster sites
# The base grid covers the core at about 14.3 by 14.5 um, so that no point of
# it is over 14.4 um (x plus y) from a site. The corners between those sites
# are added where they fall in the slot decode, ALU, merge and write control
# columns, which most fixes of the slots' control are expected to touch.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set pitch_x 14.3
set pitch_y 14.5
set base [spare_grid $core_box $pitch_x $pitch_y]
set dense {}
set columns {}
foreach pattern {g_slot*u_dec* g_slot*u_alu* u_merge* u_wctl*} {
  set box [unit_box $pattern]
  lappend columns $box
  puts [format "spare: column %s spans x %.1f to %.1f um, y %.1f to %.1f um" $pattern \
    [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]]
}
foreach site [spare_grid $core_box $pitch_x $pitch_y 1] {
  lassign $site x y
  foreach box $columns {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend dense $site
      break
    }
  }
}
puts "spare: [llength $base] base sites and [llength $dense] column sites"

# Create the clusters in free sites
remove_fillers
global_route -start_incremental
lassign [spare_place_clusters $base $dense] clusters spares

# Route the tie nets and fill the rows again
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -verbose 1
if {[file size $reports/drc.rpt] > 0} {
  error "the router left violations, listed in $reports/drc.rpt"
}
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage

# List the spares and what the stage added
spare_write_lists $spares

# Report timing on the extracted wires
time_routes $reports/final.spef
read_sdc $::env(FLOW_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/hold_paths.rpt
report_design_area
