# Top unit areas

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# Find the bays and the south strip from the tiles
# The bays run from the die's edges to the outer tiles' halos, at the tiles' height, and the strip
# runs under the tiles' halos over the full width.
proc unit_areas {} {
  set block [ord::get_db_block]
  set halo [dbu $::tile_halo]
  set die [$block getDieArea]
  set tile_boxes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::tile_cell} continue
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
    puts "units: $area area [join [lmap value $box { format %.3f [um $value] }] { }] um"
  }
  return $areas
}

# Keep each unit in its area for global placement
# Synthesis keeps the units' hierarchy, so every cell of a unit carries its instance name. A port
# buffer joins the area that holds its pin. The legalizer keeps every other cell out of a region,
# so free_units removes the regions once the cells are spread.
proc keep_units {areas} {
  set block [ord::get_db_block]
  set regions {}
  dict for {area units} $::place_units {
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
      if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getNet] eq "NULL" ||
          ![inside [dict get $areas $area] [$box xCenter] [$box yCenter]]} continue
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
        $group addInst $inst
        incr buffers
      }
    }
    puts "units: $members cells of $units and $buffers port buffers kept in the $area area"
  }
  return $regions
}

proc free_units {regions} {
  foreach region $regions {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
  }
}
