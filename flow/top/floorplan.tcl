# Top floorplan

source flow/common/setup.tcl

# Read the netlist
read_physical
read_libraries SS
read_verilog $stage_in
link_design $design
puts "floorplan: $stage_in"
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
# Grid arithmetic in database units
proc lcm {a b} {
  set x $a
  set y $b
  while {$y} { lassign [list $y [expr {$x % $y}]] x y }
  expr {$a / $x * $b}
}
proc round_up {value step} { expr {int(ceil(double($value) / $step - 1e-9)) * $step} }

# Read the tile and row sizes
set master [[ord::get_db] findMaster $tile_cell]
set tile_w [$master getWidth]
set tile_h [$master getHeight]
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} { set row_site $found }
}
set site_w [$row_site getWidth]
set row_h [$row_site getHeight]
puts "floorplan: tile [um $tile_w] x [um $tile_h] um, site [um $site_w] x [um $row_h] um"

# Find the grid that keeps the tile's pins on the top's tracks
# A tile origin on a multiple of the site, the row pair and every signal pin layer's track pitch puts
# each tile pin on a top track, so that wires between tiles and to the edges run straight.
set step_x $site_w
set step_y [expr {2 * $row_h}]
set pin_layers {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {[$layer getType] ne "ROUTING"} continue
      dict set pin_layers [$layer getName] [$layer getDirection]
    }
  }
}
dict for {name direction} $pin_layers {
  set layer [$tech findLayer $name]
  if {$direction eq "HORIZONTAL"} {
    set step_y [lcm $step_y [$layer getPitchY]]
  } else {
    set step_x [lcm $step_x [$layer getPitchX]]
  }
}
puts "floorplan: tile pins on [dict keys $pin_layers], tile grid [um $step_x] x [um $step_y] um"

# Size the die
# West bay, eight tiles at a pitch of tile plus channel, east bay. South strip under the tiles and
# the north margin over them, each rounded up to the grid.
set tile_x0 [round_up [dbu $bay_width] $step_x]
set tile_pitch [round_up [expr {$tile_w + [dbu $channel_min]}] $step_x]
set channel [expr {$tile_pitch - $tile_w}]
if {[um $channel] > $channel_max} { error "floorplan: channel of [um $channel] um is over $channel_max um" }
set tile_y0 [round_up [dbu $south_strip] $step_y]
set die_w [round_up [expr {2 * $tile_x0 + ($tiles - 1) * $tile_pitch + $tile_w}] $site_w]
set die_h [round_up [expr {$tile_y0 + $tile_h + [dbu $north_margin]}] $row_h]
puts "floorplan: die [um $die_w] x [um $die_h] um, channel [um $channel] um, bays [um $tile_x0] and\
  [um [expr {$die_w - $tile_x0 - ($tiles - 1) * $tile_pitch - $tile_w}]] um,\
  south strip [um $tile_y0] um, north margin [um [expr {$die_h - $tile_y0 - $tile_h}]] um"

# Make the die, rows and tracks
# The rows stop one row under the north edge. A rail on the die's edge lies half outside it and
# gets no via stacks, so the cells of the top row drew their VSS current along 800 um of M1 rail
# (sign-off read 20 mV there).
initialize_floorplan -site $site -die_area [list 0 0 [um $die_w] [um $die_h]] \
  -core_area [list 0 0 [um $die_w] [um [expr {$die_h - $row_h}]]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the tiles in one row, all in R0
for {set k 0} {$k < $tiles} {incr k} {
  set x [expr {$tile_x0 + $k * $tile_pitch}]
  place_macro -macro_name u_tile$k -location [list [um $x] [um $tile_y0]] -orientation R0 -exact
  [$block findInst u_tile$k] setPlacementStatus LOCKED
}

# Cut the rows around the tiles and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

# Pins
# Each top pin lies where the tile pin that it serves lies: west and east pins at the height of
# their bit in the tiles' byte lanes, north pins over the tile's own action and flag pins. Other
# pins take the free track nearest to where they are wanted, two tracks from any other pin.
proc tile_pin {instance name} {
  set iterm [[[ord::get_db_block] findInst $instance] findITerm $name]
  if {$iterm eq "NULL"} { error "floorplan: $instance has no pin $name" }
  set box [$iterm getBBox]
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [$layer getName]
}
proc pin_at {edge name layer want} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] first count step
  } else {
    lassign [$grid getGridPatternX 0] first count step
  }
  set track [expr {round(([dbu $want] - $first) / double($step))}]
  set key $edge,$layer
  foreach offset {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set candidate [expr {$track + $offset}]
    if {$candidate < 0 || $candidate >= $count} continue
    if {[dict exists $::used $key $candidate] || [dict exists $::used $key [expr {$candidate - 1}]] ||
        [dict exists $::used $key [expr {$candidate + 1}]]} continue
    dict set ::used $key $candidate 1
    set at [um [expr {$first + $candidate * $step}]]
    switch $edge {
      west { set location [list 0 $at] }
      east { set location [list $::die_um_x $at] }
      north { set location [list $at $::die_um_y] }
      south { set location [list $at 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend ::edge_pins($edge) $name
    if {$offset} { incr ::moved }
    return
  }
  error "floorplan: no free track for $name near $want um"
}
set used {}
set moved 0
set die_um_x [um $die_w]
set die_um_y [um $die_h]
set bytes 72
set bits [expr {8 * $bytes}]

# Place the west and east byte lanes
# Data and valid pins come first, at the tiles' pins. Parity bit i then goes to the free track
# nearest half way between byte i's top bit and byte i + 1's bottom bit.
foreach {edge instance prefix} [list west u_tile0 hv_in east u_tile[expr {$tiles - 1}] hv_out] {
  for {set bit 0} {$bit < $bits} {incr bit} {
    lassign [tile_pin $instance "${prefix}_data\[$bit\]"] - lane_y($bit) layer
    pin_at $edge "${prefix}_data\[$bit\]" $layer $lane_y($bit)
  }
  lassign [tile_pin $instance ${prefix}_valid] - valid_y layer
  pin_at $edge ${prefix}_valid $layer $valid_y
  for {set byte 0} {$byte < $bytes} {incr byte} {
    set top_bit $lane_y([expr {8 * $byte + 7}])
    if {$byte < $bytes - 1} {
      set next $lane_y([expr {8 * $byte + 8}])
    } else {
      set next [expr {2 * $top_bit - $lane_y([expr {8 * $byte + 6}])}]
    }
    pin_at $edge "${prefix}_parity\[$byte\]" $layer [expr {($top_bit + $next) / 2}]
  }
}

# Place the upstream hold at the west end of the south strip, beside drain control
pin_at west hv_in_hold $pin_layer_horizontal [expr {[um $tile_y0] / 2}]

# Place the action and flag pins over each tile's own
for {set k 0} {$k < $tiles} {incr k} {
  foreach {tile_bus top_bus} [list act_in act_t$k flag_out flag_t$k] {
    set width [llength [get_ports "${top_bus}\[*\]"]]
    for {set bit 0} {$bit < $width} {incr bit} {
      lassign [tile_pin u_tile$k "$tile_bus\[$bit\]"] x - layer
      pin_at north "$top_bus\[$bit\]" $layer $x
    }
  }
}

# Place the south pins
# The tile chains enter under tile 0's scan inputs and leave under the last tile's scan outputs.
# Clocks sit at the middle of the edge, flanked by the ring host ports, resets and test controls.
set chain 0
while {[[$block findInst u_tile0] findITerm "scan_in\[$chain\]"] ne "NULL"} {
  lassign [tile_pin u_tile0 "scan_in\[$chain\]"] x - layer
  pin_at south "scan_in\[$chain\]" $layer $x
  lassign [tile_pin u_tile[expr {$tiles - 1}] "scan_out\[$chain\]"] x - layer
  pin_at south "scan_out\[$chain\]" $layer $x
  incr chain
}
set middle {}
foreach pattern {ring_req_valid ring_req_op* ring_req_tile* ring_req_addr* ring_req_wdata* rst_n ring_rst_n} {
  lappend middle {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
}
set west_of_clocks [llength $middle]
lappend middle clk ring_clk
foreach pattern {ring_req_ready ring_rsp_valid ring_rsp_error ring_rsp_rdata* scan_en test_mode} {
  lappend middle {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
}
while {[get_ports -quiet "scan_in\[$chain\]"] ne ""} {
  lappend middle "scan_in\[$chain\]" "scan_out\[$chain\]"
  incr chain
}

# Space them four tracks apart, clocks at the middle
set vertical [$tech findLayer $pin_layer_vertical]
set spacing [expr {4 * [$vertical getPitchX] / double($dbu)}]
set x [expr {$die_um_x / 2 - ($west_of_clocks + 0.5) * $spacing}]
foreach name $middle {
  pin_at south $name $pin_layer_vertical $x
  set x [expr {$x + $spacing}]
}

puts "floorplan: $moved pins a track or more from where they were wanted"

# Check that every port has its pin
set missing [lmap bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] || [$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[llength $missing]} { error "floorplan: [llength $missing] ports without a pin, such as [lindex $missing 0]" }

# Write the pin orders
set pins [file dirname $stage_out]/pins
file mkdir $pins
foreach {edge across} {west y east y north x south x} {
  set rows {}
  foreach name $edge_pins($edge) {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set x [format %.3f [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
    set y [format %.3f [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    lappend rows [list $name $layer $x $y]
  }
  set out [open $pins/$edge.txt w]
  puts $out "# $design $edge pins, [expr {$across eq {y} ? {south to north} : {west to east}}], written by flow/top/floorplan.tcl"
  puts $out "# name layer x y (um)"
  foreach row [lsort -real -index [expr {$across eq {y} ? 3 : 2}] $rows] { puts $out [join $row " "] }
  close $out
  puts "floorplan: [llength $rows] pins on the $edge edge, written to $pins/$edge.txt"
}

save_stage
