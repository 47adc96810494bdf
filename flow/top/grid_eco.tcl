# Top power grid ECO: VDD metal into the middles of the tiles
#
# The top's analysis draws each tile's supply current at the middle of the tile's M6 pins, so
# the tile's VDD current, about 105 mA at the virus power, crosses the grid to the tile's
# vertical centre line. Each centre line stands under a VSS bump column, 50 um from the VDD
# columns on either side. Two metal-only changes bring VDD metal to those lines (specification,
# Power grid):
#
#  1. Over each VSS bump column's group of M9 straps, every other VSS M8 strap becomes VDD, with
#     its V7 vias onto the VDD M7 straps. There VSS needs M8 only to step down from its M9
#     straps to M7, which the VSS straps left take on, while VDD crosses the whole group on M8 to
#     the tile's middle. M8 there is five parts VDD to one VSS in place of two to one.
#  2. An M7 VDD strap in each free gap between the grid's M7 straps over every tile, with a V6
#     via onto each VDD pin of the tile that it crosses and a V7 via onto each VDD M8 strap. The
#     tile's VDD pins then meet a VDD strap every 0.54 to 1.1 um in place of every 2.18 um.
#
# No cell and no signal wire changes: the stage fails if one does, or if either rail's grid is
# not connected. The vias are the grid's own: the same via definitions on crossings of the same
# widths.

source flow/common/setup.tcl
source flow/common/metal.tcl
source flow/grid.cfg.tcl

read_db $stage_in
puts "grid: $stage_in"
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach name {M6 M7 M8 M9} {
  set layer($name) [$tech findLayer $name]
}
foreach name {VDD VSS} {
  set net($name) [$block findNet $name]
}

# The grid's via definitions for each crossing
# M7 and a tile's M6 pin, both 0.288 um; M7 of 0.288 and M8 of 0.496 um.
set via_m6_m7 [$block findVia via6_7_288_288_4_1_322_78]
set via_m7_m8 [$block findVia via7_8_288_496_6_4_78_78]
if {$via_m6_m7 eq "NULL" || $via_m7_m8 eq "NULL"} {
  error "grid: the grid's V6 or V7 via definition is missing"
}
set m7_width 288
set m8_half 248
set m7_pitch [$layer(M7) getPitchX]

# Shapes of the grid
proc grid_wires {name layer_name} {
  set boxes {}
  foreach wire [$::net($name) getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $::layer($layer_name)} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}
proc via_bottom {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}

# VSS vias onto M8 from M7 (V7) and from M9 (V8), by the M8 strap that they land on
# The key is the strap's middle in y; each entry holds the via's extent in x and the via.
array set landing {}
foreach wire [$net(VSS) getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] && [via_bottom $box] in {M7 M8}} {
      lassign [$box getViaXY] x y
      lappend landing($y) [list [$box xMin] [$box xMax] $box]
    }
  }
}
set before_cells [metal_cells]
set added [dict create VDD [odb::dbSWire_create $net(VDD) ROUTED] VSS [odb::dbSWire_create $net(VSS) ROUTED]]

# VDD M7 straps in x, with the span in y that they cover
proc m7_straps {name} {
  lmap box [grid_wires $name M7] { list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] }
}

set m7_vdd [m7_straps VDD]
# New M7 straps keep to the grid's M7 tracks
set m7_offset [expr {[lindex $m7_vdd 0 0] % $m7_pitch}]

# Put V7 vias on a VDD span of M8 wherever one of the VDD M7 straps crosses it
proc add_v7 {x0 x1 y} {
  set count 0
  foreach strap $::m7_vdd {
    lassign $strap x y0 y1
    if {$x - $::m7_width / 2 < $x0 || $x + $::m7_width / 2 > $x1 || $y0 > $y - $::m8_half || $y1 < $y + $::m8_half} {
      continue
    }
    odb::dbSBox_create [dict get $::added VDD] $::via_m7_m8 $x $y STRIPE
    incr count
  }
  return $count
}

# 1. M8 over the VSS bump columns
# The VSS M9 straps stand in one group under each VSS bump column; a group spans from its first
# strap's west edge to its last strap's east edge.
set m9_vss [lsort -integer -index 0 [lmap box [grid_wires VSS M9] { list [$box xMin] [$box xMax] }]]
set groups {}
set group {}
foreach strap $m9_vss {
  if {[llength $group] && [lindex $strap 0] - [lindex $group 1] > [dbu 10.0]} {
    lappend groups $group
    set group {}
  }
  set group [list [expr {[llength $group] ? [lindex $group 0] : [lindex $strap 0]}] [lindex $strap 1]]
}
lappend groups $group
puts "grid: [llength $groups] VSS bump columns, M9 groups [join [lmap g $groups { format %.3f-%.3f [um [lindex $g 0]] [um [lindex $g 1]] }] {, }] um"

# The VSS M8 straps, in y order; every other one from the first changes over the groups
set m8_vss [lsort -integer -index 0 [lmap box [grid_wires VSS M8] { list [expr {([$box yMin] + [$box yMax]) / 2}] $box }]]
set end_gap [dbu $grid_m8_end_gap]
set parts 0
set removed 0
set new_v7 0
set index 0
set converted 0
foreach strap $m8_vss {
  lassign $strap y box
  if {[incr index] % 2 == 0} {
    continue
  }
  incr converted
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  odb::dbSBox_destroy $box
  # VSS keeps the spans between the groups; VDD takes each group's span, short of its ends
  set start $x0
  set spans {}
  foreach group $groups {
    lassign $group g0 g1
    lappend spans [list VSS $start [expr {$g0 - $end_gap / 2}]] [list VDD [expr {$g0 + $end_gap / 2}] [expr {$g1 - $end_gap / 2}]]
    set start [expr {$g1 + $end_gap / 2}]
  }
  lappend spans [list VSS $start $x1]
  foreach span $spans {
    lassign $span name s0 s1
    if {$s1 <= $s0} {
      continue
    }
    odb::dbSBox_create [dict get $added $name] $layer(M8) $s0 $y0 $s1 $y1 STRIPE
    if {$name eq "VDD"} {
      incr parts
      incr new_v7 [add_v7 $s0 $s1 $y]
    }
  }
  # The strap's VSS vias that no longer lie wholly on a VSS span go
  foreach entry [expr {[info exists landing($y)] ? $landing($y) : {}}] {
    lassign $entry v0 v1 via
    set kept 0
    foreach span $spans {
      lassign $span name s0 s1
      if {$name eq "VSS" && $v0 >= $s0 && $v1 <= $s1} {
        set kept 1
      }
    }
    if {!$kept} {
      odb::dbSBox_destroy $via
      incr removed
    }
  }
}
puts "grid: $parts spans of $converted of the [llength $m8_vss] VSS M8 straps became VDD, with $new_v7 V7 vias; $removed VSS vias removed from them"
if {$parts == 0} {
  error "grid: no M8 span changed"
}

# 2. M7 VDD straps over the tiles
set inset [dbu $grid_tile_inset]
set min_gap [dbu $grid_m7_gap]
set m7_all [concat [m7_straps VDD] [m7_straps VSS]]
set m8_vdd [lmap box [grid_wires VDD M8] { list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}] }]
set straps 0
set new_v6 0
set tile_v7 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_cell} {
    continue
  }
  set outline [$inst getBBox]
  lassign [$inst getLocation] ox oy
  if {[$inst getOrient] ne "R0"} {
    error "grid: [$inst getName] is not placed unmirrored"
  }
  # The tile's VDD pins, in the top's coordinates
  set pins {}
  foreach pin [[[$inst getMaster] findMTerm VDD] getMPins] {
    foreach shape [$pin getGeometry] {
      if {[$shape getTechLayer] eq $layer(M6)} {
        lappend pins [list [expr {$ox + [$shape xMin]}] [expr {$ox + [$shape xMax]}] [expr {$oy + ([$shape yMin] + [$shape yMax]) / 2}]]
      }
    }
  }
  if {![llength $pins]} {
    error "grid: no M6 VDD pin on [$inst getName]"
  }
  set y_pins [lsort -integer [lmap pin $pins { lindex $pin 2 }]]
  set y0 [expr {[lindex $y_pins 0] - $m8_half}]
  set y1 [expr {[lindex $y_pins end] + $m8_half}]
  set x0 [expr {[$outline xMin] + $inset}]
  set x1 [expr {[$outline xMax] - $inset}]
  # Gaps between the M7 straps that cross the whole tile
  set xs {}
  foreach strap $m7_all {
    lassign $strap x s0 s1
    if {$s0 <= $y0 && $s1 >= $y1 && $x > $x0 - [dbu 5.0] && $x < $x1 + [dbu 5.0]} {
      lappend xs $x
    }
  }
  set xs [lsort -integer -unique $xs]
  foreach west [lrange $xs 0 end-1] east [lrange $xs 1 end] {
    set middle [expr {($west + $east) / 2}]
    set x [expr {$m7_offset + $m7_pitch * round(double($middle - $m7_offset) / $m7_pitch)}]
    if {$x - $west < $m7_width + $min_gap || $east - $x < $m7_width + $min_gap} {
      continue
    }
    if {$x - $m7_width / 2 < $x0 || $x + $m7_width / 2 > $x1} {
      continue
    }
    odb::dbSBox_create [dict get $added VDD] $layer(M7) [expr {$x - $m7_width / 2}] $y0 [expr {$x + $m7_width / 2}] $y1 STRIPE
    incr straps
    foreach pin $pins {
      lassign $pin p0 p1 y
      if {$p0 <= $x - $m7_width / 2 && $p1 >= $x + $m7_width / 2} {
        odb::dbSBox_create [dict get $added VDD] $via_m6_m7 $x $y STRIPE
        incr new_v6
      }
    }
    foreach m8 $m8_vdd {
      lassign $m8 m0 m1 y
      if {$m0 <= $x - $m7_width / 2 && $m1 >= $x + $m7_width / 2 && $y - $m8_half >= $y0 && $y + $m8_half <= $y1} {
        odb::dbSBox_create [dict get $added VDD] $via_m7_m8 $x $y STRIPE
        incr tile_v7
      }
    }
  }
}
puts "grid: $straps M7 VDD straps over the tiles, with $new_v6 V6 vias onto the tiles' VDD pins and $tile_v7 V7 vias"
if {$straps == 0} {
  error "grid: no M7 strap added"
}

# Checks: cells, signal wires and both rails' connections
metal_check_cells $before_cells
foreach name {VDD VSS} {
  check_power_grid -net $name -dont_require_terminals -error_file $stage_out/grid_$name.rpt
}
save_stage
write_verilog -remove_cells $filler_cells $stage_out/$design.v

# The signal nets of the DEF must read as those of the stage before, line for line
proc nets_section {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < 0} {
    error "grid: no NETS section in $path"
  }
  return [string range $text $start $end]
}
set before_def [file rootname $stage_in].def
if {[nets_section $before_def] ne [nets_section $stage_out/$design.def]} {
  error "grid: the signal nets differ from those of $before_def"
}
puts "grid: every signal net's wires are those of $before_def"

# Extract the routes for the project's timing checks
extract_routes $stage_out/$design.spef
