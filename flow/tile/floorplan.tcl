# hvx_tile floorplan

source flow/common/setup.tcl

# Read the netlist
read_physical
read_libraries SS
read_verilog $stage_in
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# Sum the cell area with each flop at its scan twin's size
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_master_name [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "cells %d, flops %d, area with scan flops %.1f um2" \
  [llength [$block getInsts]] $flops $cell_area]

# Size the core at the tile height and target utilization, margins on the site grid
foreach lib [$db getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
set rows [expr {int(($tile_height - 2 * $margin_y) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($cell_area / $core_utilization / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set die [$block getDieArea]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, %d rows of %d sites" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] $rows $sites]

# Place taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Bits of a bus, lowest index first, or the port itself
proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    set bit [$bterm getName]
    if {[string first "$name\[" $bit] == 0 && [regexp {\[([0-9]+)\]$} $bit -> index]} {
      lappend bits [list $index $bit]
    }
  }
  if {$bits eq {}} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Nearest track of a layer to a coordinate in microns, along x or y
proc nearest_track {layer axis coord} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set target [dbu $coord]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [um $best]
}

# Spread ports evenly over a share of one edge, in the order given
proc place_edge {side names from to} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set count [llength $names]
  if {$side in {west east}} {
    set layer $::pin_layer_horizontal
    set low [um [$core yMin]]
    set span [um [$core dy]]
    set x [expr {$side eq "west" ? [um [$die xMin]] : [um [$die xMax]]}]
  } else {
    set layer $::pin_layer_vertical
    set low [um [$core xMin]]
    set span [um [$core dx]]
    set y [expr {$side eq "south" ? [um [$die yMin]] : [um [$die yMax]]}]
  }
  set start [expr {$low + $from * $span}]
  set step [expr {($to - $from) * $span / $count}]
  set index 0
  foreach name $names {
    set along [expr {$start + ($index + 0.5) * $step}]
    if {$side in {west east}} {
      set location [list $x [nearest_track $layer y $along]]
    } else {
      set location [list [nearest_track $layer x $along] $y]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Place the vector lanes from byte 0 in the south, with valid in the middle
set lanes_in [port_bits hv_in_data]
set lanes_out [port_bits hv_out_data]
set half [expr {[llength $lanes_in] / 2}]
place_edge west [concat [lrange $lanes_in 0 $half-1] hv_in_valid [lrange $lanes_in $half end]] 0 1
place_edge east [concat [lrange $lanes_out 0 $half-1] hv_out_valid [lrange $lanes_out $half end]] 0 1

# Place the action words slot by slot, flags at the east end
place_edge north [concat [port_bits act_in] [port_bits flag_out]] 0 1

# Place the ring, clock, reset and test ports on the south edge
set ring_in [concat [port_bits scan_in] ring_in_valid [port_bits ring_in_op] \
  [port_bits ring_in_hop] ring_in_rsp [port_bits ring_in_addr] [port_bits ring_in_data]]
set ring_out [concat [port_bits ring_out_data] [port_bits ring_out_addr] ring_out_rsp \
  [port_bits ring_out_hop] [port_bits ring_out_op] ring_out_valid [port_bits scan_out]]
place_edge south $ring_in 0.02 0.45
place_edge south {test_mode rst_n clk ring_clk ring_rst_n scan_en} 0.46 0.54
place_edge south $ring_out 0.55 0.98

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

# Write the pin orders of each edge for integration
set pin_dir [file dirname $stage_out]/pins
file mkdir $pin_dir
foreach side {west east north south} {
  set rows {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [lindex [$bpin getBoxes] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set edge [expr {$x <= [$die xMin] + [dbu 0.5] ? "west" :
                      $x >= [$die xMax] - [dbu 0.5] ? "east" :
                      $y >= [$die yMax] - [dbu 0.5] ? "north" : "south"}]
      if {$edge eq $side} {
        set along [expr {$side in {west east} ? $y : $x}]
        lappend rows [list $along [$bterm getName] [[$box getTechLayer] getName] [um $x] [um $y]]
      }
    }
  }
  set file [open $pin_dir/$side.txt w]
  puts $file "# $design $side edge pins, written by flow/tile/floorplan.tcl: port layer x_um y_um"
  foreach row [lsort -integer -index 0 $rows] {
    puts $file [format "%s %s %.3f %.3f" {*}[lrange $row 1 end]]
  }
  close $file
  puts "wrote $pin_dir/$side.txt, [llength $rows] pins"
}

save_stage
