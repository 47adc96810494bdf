# hvx_tile placement

source flow/common/setup.tcl
open_stage SS $::env(FLOW_SDC)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Guide the stage columns, if settings ask for it
foreach {name patterns span} $place_regions {
  lassign $span x0 x1 y0 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region \
    [expr {[$core xMin] + round($x0 * [$core dx])}] [expr {[$core yMin] + round($y0 * [$core dy])}] \
    [expr {[$core xMin] + round($x1 * [$core dx])}] [expr {[$core yMin] + round($y1 * [$core dy])}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "region $name: $members cells in $span of the core"
}

# Place again from the stitched placement, for timing and routes
global_placement -incremental -timing_driven -routability_driven -density $place_density \
  -random_seed $place_seed
report_design_area

# Repair slew, load and fanout. The constraints hold scan_en and test_mode
# at 0, and a constant net gets no buffers, so lift that for this repair to
# give scan_en its tree.
estimate_parasitics -placement
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
repair_tie_fanout
detailed_placement

# Repair setup at SS
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose
global_connect

# Report timing, area and routes
estimate_parasitics -placement
set reports $stage_out/reports
file mkdir $reports
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
report_design_area
report_cell_usage -verbose > $reports/cell_usage.rpt

# Count SLVT cells, which the plan holds to 32% of the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts [format "SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

save_stage
