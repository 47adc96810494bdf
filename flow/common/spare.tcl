# Spare cell steps

# Sites of the spare clusters
# A grid of the given pitch covers the box {x0 y0 x1 y1}, each site at the middle of its
# cell. With offset 1 the sites stand at the corners between those middles instead, so
# that a second grid doubles the density inside the box. Returns {x y} pairs in um.
proc spare_grid {box pitch_x pitch_y {offset 0}} {
  lassign $box x0 y0 x1 y1
  set columns [expr {max(1, round(($x1 - $x0) / $pitch_x))}]
  set rows [expr {max(1, round(($y1 - $y0) / $pitch_y))}]
  set step_x [expr {($x1 - $x0) / $columns}]
  set step_y [expr {($y1 - $y0) / $rows}]
  set sites {}
  if {$offset} {
    for {set row 1} {$row < $rows} {incr row} {
      for {set column 1} {$column < $columns} {incr column} {
        lappend sites [list [expr {$x0 + $column * $step_x}] [expr {$y0 + $row * $step_y}]]
      }
    }
  } else {
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend sites [list [expr {$x0 + ($column + 0.5) * $step_x}] [expr {$y0 + ($row + 0.5) * $step_y}]]
      }
    }
  }
  return $sites
}

# Box of the middle 80% of a unit's cells, in um, from the placed cells that match a pattern,
# or from its registers alone
proc unit_box {pattern {registers 0}} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]] ||
        ($registers && ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]])} {
      continue
    }
    set box [$inst getBBox]
    lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $xs] < 10} {
    error "spare: only [llength $xs] cells match $pattern"
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {int(0.1 * ([llength $xs] - 1))}]
  set high [expr {int(0.9 * ([llength $xs] - 1))}]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# Create one cluster: its tie cell, its gates and, where asked, a scan flop
# Every input, the flop's clock, scan enable and scan input among them, joins the
# cluster's tie-low net, and every output stays open. Returns the new cells.
proc spare_cluster {index x y with_flop} {
  set block [ord::get_db_block]
  set prefix [format "spare_%03d" $index]
  set net [odb::dbNet_create $block ${prefix}_low]
  set cells {}
  set members [list tie $::spare_tie 1]
  foreach {kind master count} $::spare_gates {
    lappend members $kind $master $count
  }
  if {$with_flop} {
    lappend members flop $::spare_flop 1
  }
  foreach {kind master_name count} $members {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare: no master $master_name"
    }
    for {set n 0} {$n < $count} {incr n} {
      set name [expr {$kind eq "tie" ? "${prefix}_tie" : "${prefix}_$kind$n"}]
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$kind eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $net
        } elseif {$kind ne "tie" && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $net
        }
      }
      lappend cells $inst
    }
  }
  $net setDoNotTouch 1
  return $cells
}

# Legalize the spares into free sites, every other cell held
# Returns the cells, other than spares, that moved, which must be none.
proc place_spares {spares} {
  set block [ord::get_db_block]
  set held [dict create]
  set new [dict create]
  foreach inst $spares {
    dict set new [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {[dict exists $new [$inst getName]]} {
      continue
    }
    dict set held [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  set moved {}
  dict for {name state} $held {
    set inst [$block findInst $name]
    lassign $state location orient status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
    $inst setPlacementStatus $status
  }
  foreach inst $spares {
    $inst setDoNotTouch 1
  }
  return $moved
}

# Mean place of a cluster's cells, as {x y} in um
proc spare_centre {cells} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + [um $x]}]
    set sum_y [expr {$sum_y + [um $y]}]
  }
  return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

# Farthest register from its nearest cluster, as {distance register}, in um of x plus y
# The clusters' places are the mean places of their cells.
proc spare_reach {clusters pattern} {
  set centres [lmap cells $clusters { spare_centre $cells }]
  set worst {0.0 none}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [string match spare_* $name] ||
        ![string match $pattern $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    set nearest 1e9
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
    }
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $name]
    }
  }
  return $worst
}

# Largest distance, in um of x plus y, from a cluster's mean place to the site it was created at
proc spare_shift {clusters sites} {
  set worst 0.0
  foreach cells $clusters site $sites {
    lassign $site x y
    lassign [spare_centre $cells] cx cy
    set worst [expr {max($worst, abs($cx - $x) + abs($cy - $y))}]
  }
  return $worst
}

# Create the clusters at their sites, every other base one with a flop, legalize them and check
# their reach; returns the clusters and the spare cells
proc spare_place_clusters {base dense} {
  set clusters {}
  set spares {}
  set index 0
  foreach site [concat $base $dense] {
    lassign $site x y
    set flop [expr {$index < [llength $base] && $index % 2 == 0}]
    set cells [spare_cluster $index $x $y $flop]
    lappend clusters $cells
    lappend spares {*}$cells
    incr index
  }
  set moved [place_spares $spares]
  puts "spare: [llength $clusters] clusters, [llength $spares] cells placed, [llength $moved] other cells moved"
  if {[llength $moved]} {
    error "spare: legalization moved [join $moved {, }]"
  }

  # Check the reach from every register
  lassign [spare_reach $clusters *] reach register
  puts [format "spare: farthest register %s, %.1f um from a cluster" $register $reach]
  if {$reach > $::spare_reach_limit} {
    error "spare: $register is $reach um from the nearest cluster, over $::spare_reach_limit"
  }
  puts [format "spare: clusters lie up to %.1f um from their sites" [spare_shift $clusters [concat $base $dense]]]
  set flops [lmap inst $spares { expr {[string match *_flop* [$inst getName]] ? [list $inst] : [continue]} }]
  lassign [spare_reach $flops *] reach register
  puts [format "spare: farthest register %s, %.1f um from a spare flop" $register $reach]
  return [list $clusters $spares]
}

# List the spares with their places, and the cells that the stage added
proc spare_write_lists {spares} {
  set channel [open $::stage_out/spares.txt w]
  foreach inst $spares {
    lassign [$inst getLocation] x y
    puts $channel [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
  }
  close $channel
  set channel [open $::stage_out/cells.txt w]
  foreach inst $spares {
    puts $channel "added [$inst getName]"
  }
  close $channel
  puts "spare: wrote $::stage_out/spares.txt"
}
