# Top power grid

source flow/common/setup.tcl

read_db $stage_in
puts "pdn: $stage_in"

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

# Budget
# The virus power of 0.5 W at 0.70 V is 0.71 A, 6.7 uA/um2 over the 800 x 133 um die. The top's
# share of static drop is 1.8%, 12.6 mV on each rail, counted from the bumps to the tile pins.
set supply_volts $corner_voltage(TT)
set amps [expr {$virus_watts / $supply_volts}]
set density [expr {$amps / ($die_w * $die_h)}]
set budget_mv [expr {1000 * $ir_share * $supply_volts}]
puts [format "pdn: %.2f A, %.2f uA/um2, %.1f mV a rail" $amps [expr {1e6 * $density}] $budget_mv]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE

# Add the rails of the top's rows
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# Add M7 straps over the whole die
# A VDD and VSS pair each 34 M7 tracks (2.176 um), 0.288 um wide, covers a quarter of M7. Each row
# rail then meets a strap of its net every 2.2 um: the single V5 cut of the stack from M2 (12 ohm)
# carries under 80 uA and the rail between stacks drops under 1 mV, also in 8 um wide channels
# packed with repeaters. The straps cross every M6 pin of the tiles.
set m7_track [expr {[[[ord::get_db_tech] findLayer M7] getPitchX] / double($dbu)}]
set m7_pitch [expr {34 * $m7_track}]
set m7_width 0.288
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset [expr {$m7_pitch / 4}] -snap_to_grid -extend_to_boundary

# Add M8 straps, two VDD to each VSS
# Current leaves the pads of one rail sideways on M8, up to 42 um from a pad's edge to half way to
# the next column of that rail. At a third of M8 per rail (2 um straps and their 1 um space, 1.2
# ohm/sq) that alone costs J * R * L^2 / 2 = 6.7e-6 * 1.2 * 42^2 / 2 = 7.1 mV of the 12.6 mV, and
# at the tile's own virus power (121 mW a tile) the grid read 2.0%. Straps under 0.5 um may stand
# 0.04 um apart, so 0.496 um straps at 0.536 um fill 93% of M8. Shared equally, VDD read 1.71%
# and VSS 0.58%, because every tile's middle lies within 9 um of a VSS column and 41 to 58 um
# from the VDD columns, so VDD takes two straps in three: 1.42% and 0.74%. The pattern is
# centred on the die.
set m8_width 0.496
set m8_step 0.536
set m8_straps [expr {int(floor(($die_h - $m8_width) / $m8_step)) + 1}]
set m8_first [expr {($die_h - ($m8_straps - 1) * $m8_step) / 2}]
add_pdn_stripe -grid top -layer M8 -nets {VDD VDD VSS} -width $m8_width \
  -spacing [expr {$m8_step - $m8_width}] -pitch [expr {3 * $m8_step}] -offset $m8_first -extend_to_boundary

# Place the bumps
# Bumps stand at a 50 um pitch, centred on the die, in columns that alternate VDD and VSS. Every
# pad lies wholly inside the die.
set columns [expr {int(floor(($die_w - $bump_pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_h - $bump_pad) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_w - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_h - ($rows - 1) * $bump_pitch) / 2}]
puts [format "pdn: %d x %d bumps from (%.3f, %.3f) um, pad %.0f um" $columns $rows $bump_x0 $bump_y0 $bump_pad]

# Add M9 straps under the bump columns
# Under each column a group of 16 straps of 2 um (the LEF's widest) at 3 um spans 47 um, so
# alternate columns give each rail a third of M9. The straps under a pad carry its current along
# the column to the M8 straps. Offsets give the middle of a group's first strap.
set strap_width 2.0
set strap_step 3.0
set m9_straps 16
set m9_pitch [expr {2 * $bump_pitch}]
foreach net {VDD VSS} column {0 1} {
  set first [expr {$bump_x0 + $column * $bump_pitch - ($m9_straps - 1) / 2.0 * $strap_step}]
  add_pdn_stripe -grid top -layer M9 -nets [lrepeat $m9_straps $net] -width $strap_width \
    -spacing [expr {$strap_step - $strap_width}] -pitch $m9_pitch -offset $first -extend_to_boundary
}

# Connect the layers
# The -cut_pitch values keep the via arrays of V6 and V8 at the deck's spacing. Without one on the
# stacks from M2, the M7 straps that the tiles' halos narrow got V6 arrays at 66 nm, 34 nm apart.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Land M7 on the tiles' M6 pins
define_pdn_grid -macro -name tile -cells $tile_cell -voltage_domains CORE -halo $tile_halo
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen -failed_via_report $stage_out/failed_vias.rpt

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals -error_file $stage_out/grid_$net.rpt
}

# Write the feed points
# Each bump feeds its net's M9 straps whose middle lies under its pad, at three points along each
# strap: the pad's middle and 1 um inside its upper and lower edges.
set pins [file dirname $stage_out]/pins
file mkdir $pins
set out [open $pins/bumps.txt w]
puts $out "# $design feed points under the bump pads, written by flow/top/pdn.tcl"
puts $out "# net layer x y (um)"
set points {VDD {} VSS {}}
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
    }
  }
  for {set column 0} {$column < $columns} {incr column} {
    if {($column % 2 == 0) != ($net eq "VDD")} continue
    set x_bump [expr {$bump_x0 + $column * $bump_pitch}]
    for {set row 0} {$row < $rows} {incr row} {
      set y_bump [expr {$bump_y0 + $row * $bump_pitch}]
      foreach x [lsort -real -unique $straps] {
        if {abs($x - $x_bump) > $bump_pad / 2} continue
        foreach dy [list [expr {1 - $bump_pad / 2}] 0 [expr {$bump_pad / 2 - 1}]] {
          set point [list M9 [format %.3f $x] [format %.3f [expr {$y_bump + $dy}]]]
          dict lappend points $net $point
          puts $out "$net [join $point { }]"
        }
      }
    }
  }
}
close $out

# Print the sign-off rows
foreach net {VDD VSS} {
  puts "pdn: [llength [dict get $points $net]] feed points for $net"
  set rows_toml [lmap point [dict get $points $net] { format {["%s", %s, %s]} {*}$point }]
  puts "sources.$net = \[[join $rows_toml {, }]\]"
}

save_stage
