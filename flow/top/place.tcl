# Top placement

source flow/common/setup.tcl
open_stage SS $::env(FLOW_SDC)
puts "place: $stage_in with $::env(FLOW_SDC) at SS"
set block [ord::get_db_block]
source flow/top/units.tcl
set areas [unit_areas]

# Buffer the ports
# The match interface's buffers land in the north margin, the vector ports' in the bays.
buffer_ports
set regions [keep_units $areas]

# Place globally, then legalize
global_placement -timing_driven -density $place_density -random_seed $place_seed
free_units $regions

# Repair slew, load and fanout
# The constraints hold scan_en and test_mode at 0, and a constant net gets no buffers, so the case
# analysis is lifted for this repair to give scan_en its tree to every scan flop.
estimate_parasitics -placement
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
detailed_placement

# Repair setup at SS
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect

# Count the unit cells outside their areas
dict for {area units} $place_units {
  set outside 0
  set total 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach unit $units {
      if {![string match $unit/* $name]} continue
      incr total
      set box [$inst getBBox]
      if {![inside [dict get $areas $area] [$box xMin] [$box yMin]] ||
          ![inside [dict get $areas $area] [$box xMax] [$box yMax]]} { incr outside }
      break
    }
  }
  puts "place: $outside of $total cells of the $area units lie outside the $area area"
}

# Report timing and area
estimate_parasitics -placement
set reports $stage_out/reports
file mkdir $reports
with_output_to_variable text { report_worst_slack -max -digits 1 }
regexp {(-?[0-9.]+)} $text - wns
with_output_to_variable text { report_tns -max -digits 1 }
regexp {(-?[0-9.]+)} $text - tns
with_output_to_variable text { report_worst_slack -min -digits 1 }
regexp {(-?[0-9.]+)} $text - hold
with_output_to_variable area { report_design_area }
puts [format "place: worst setup slack %.1f ps (WNS %.1f ps), TNS %.1f ps, worst hold slack %.1f ps before the tree, %s" \
  $wns [expr {min(0.0, $wns)}] $tns $hold [string trim $area]]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
report_design_area > $reports/area.rpt

save_stage
