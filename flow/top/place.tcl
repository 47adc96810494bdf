# Top placement

source flow/common/setup.tcl
open_stage SS $::env(FLOW_SDC)
puts "place: $stage_in with $::env(FLOW_SDC) at SS"
set block [ord::get_db_block]

# Find the bays and the south strip from the tiles
# The bays run from the die's edges to the outer tiles' halos, at the tiles' height, and the strip
# runs under the tiles' halos over the full width.
set halo [dbu $tile_halo]
set die [$block getDieArea]
set tile_boxes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_cell} continue
  $inst getBBox
}]
set tiles_x0 [tcl::mathfunc::min {*}[lmap box $tile_boxes { $box xMin }]]
set tiles_x1 [tcl::mathfunc::max {*}[lmap box $tile_boxes { $box xMax }]]
set tiles_y0 [tcl::mathfunc::min {*}[lmap box $tile_boxes { $box yMin }]]
set tiles_y1 [tcl::mathfunc::max {*}[lmap box $tile_boxes { $box yMax }]]
set areas [dict create \
  west [list [$die xMin] $tiles_y0 [expr {$tiles_x0 - $halo}] $tiles_y1] \
  east [list [expr {$tiles_x1 + $halo}] $tiles_y0 [$die xMax] $tiles_y1] \
  south [list [$die xMin] [$die yMin] [$die xMax] [expr {$tiles_y0 - $halo}]]]
dict for {area box} $areas {
  puts "place: $area area [join [lmap value $box { format %.3f [um $value] }] { }] um"
}

# Buffer the ports
# The match interface's buffers land in the north margin, the vector ports' in the bays.
buffer_ports

# Keep each unit in its area for global placement
# Synthesis keeps the units' hierarchy, so every cell of a unit carries its instance name. A port
# buffer joins the area that holds its pin. The legalizer keeps every other cell out of a region,
# so the regions go once the cells are spread, and the repairs' buffers may then go anywhere.
proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}
set regions {}
dict for {area units} $place_units {
  set region [odb::dbRegion_create $block $area]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[dict get $areas $area]
  set group [odb::dbGroup_create $region $area]
  lappend regions $region
  set members 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach unit $units {
      if {[string match $unit/* $name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  set buffers 0
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$bterm getSigType] in {POWER GROUND CLOCK} ||
        ![inside [dict get $areas $area] [$box xCenter] [$box yCenter]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
      $group addInst $inst
      incr buffers
    }
  }
  puts "place: $members cells of $units and $buffers port buffers kept in the $area area"
}

# Place globally, then legalize
global_placement -timing_driven -density $place_density -random_seed $place_seed
foreach region $regions {
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}
estimate_parasitics -placement
repair_design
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
