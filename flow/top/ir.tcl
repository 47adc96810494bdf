# Top static IR estimate

source flow/common/setup.tcl
open_stage TT $::env(FLOW_SDC)
puts "ir: $stage_in at TT"
set supply_volts $corner_voltage(TT)
set reports $stage_out

# Give M8 and M9 the extraction rules' resistance
# The platform has none for them, and the drop analysis stops without it (PSM-0021). Sign-off
# takes 0.401 ohm/sq on M7 to M9; IR_M89_OHM_SQ sets that, or another value, instead.
set m89 ""
if {[info exists ::env(IR_M89_OHM_SQ)]} { set m89 $::env(IR_M89_OHM_SQ) }
if {$m89 eq ""} {
  set_layer_rc -layer M8 -resistance 8.44656e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.89465e-3 -capacitance 1e-10
  set m89_note "extraction rules"
} else {
  # set_layer_rc takes kohm per um of the layer's least width (0.04 um)
  set_layer_rc -layer M8 -resistance [expr {$m89 / 0.04 / 1000}] -capacitance 1e-10
  set_layer_rc -layer M9 -resistance [expr {$m89 / 0.04 / 1000}] -capacitance 1e-10
  set m89_note "$m89 ohm/sq"
}

# Take the tiles' clock pins off their nets in this session
# A tile's clock power is part of its own share below, and the view of a tile placed before its
# tree still loads each clock pin with the whole unbuffered net (some 650 fF). Left on, one buffer
# under each tile would draw that current alone.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_cell} continue
  foreach pin {clk ring_clk} { [$inst findITerm $pin] disconnect }
}

# Build a clock tree in this session only
# The clock current then spreads over the tree's buffers as it will after the tree is built, rather
# than all of it flowing in the clock gates of the bays.
clock_tree_synthesis
set_propagated_clock [all_clocks]
detailed_placement
global_connect
estimate_parasitics -placement

# Set the virus activity of the top's own cells
# Every data input and every flop output toggles in each clk cycle, as in the virus run where the
# vector is inverted each cycle, and the logic between them takes the activity that follows.
set_power_activity -input -activity 1.0 -clock clk
set_power_activity -input_ports [get_ports {scan_en test_mode rst_n ring_rst_n}] -activity 0
set flop_outputs [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "direction == output"]
set_power_activity -pins $flop_outputs -activity 1.0 -clock clk
report_power > $reports/power.rpt
with_output_to_variable power_text { report_power }
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text - internal switching leakage top_watts]} {
  error "ir: no total in report_power"
}

# Give the tiles the rest of the virus power
# The tiles' views carry no power, so each tile draws an equal share of what the die's 0.5 W
# leaves over the top's own cells, spread by the analysis over the tile's M6 pins. IR_TILE_MW
# gives each tile a power of its own instead, such as its own run's.
set tile_watts [expr {($virus_watts - $top_watts) / $tiles}]
if {[info exists ::env(IR_TILE_MW)] && $::env(IR_TILE_MW) ne ""} { set tile_watts [expr {$::env(IR_TILE_MW) / 1000.0}] }
for {set k 0} {$k < $tiles} {incr k} {
  set_pdnsim_inst_power -inst u_tile$k -power $tile_watts
}
puts [format "ir: top cells %.1f mW, each tile %.1f mW, die %.1f mW, M8 and M9 by %s" \
  [expr {1e3 * $top_watts}] [expr {1e3 * $tile_watts}] [expr {1e3 * ($top_watts + $tiles * $tile_watts)}] $m89_note]

# Feed each net at its points under the bump pads
set in [open [file dirname $stage_out]/pins/bumps.txt]
set feeds {VDD {} VSS {}}
foreach line [split [read $in] "\n"] {
  if {[string match "#*" $line] || [llength $line] != 4} continue
  lassign $line net layer x y
  dict lappend feeds $net [format "%s, %s, 2, %.2f" $x $y [expr {$net eq "VDD" ? $supply_volts : 0.0}]]
}
close $in

# Analyse both nets
set summary {}
foreach net {VDD VSS} {
  set vsrc $reports/$net.vsrc
  set out [open $vsrc w]
  puts $out [join [dict get $feeds $net] "\n"]
  close $out
  with_output_to_variable text {
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $reports/$net.voltage.csv \
      -enable_em -em_outfile $reports/$net.current.csv -error_file $reports/$net.errors.rpt
  }
  puts $text
  set out [open $reports/$net.rpt w]
  puts $out $text
  close $out
  if {![regexp {Worstcase IR drop:\s+(\S+)\s+V} $text - drop]} { error "ir: no worst drop for $net" }
  lappend summary [format "%s %.2f mV %.2f%%" $net [expr {1e3 * $drop}] [expr {100 * $drop / $supply_volts}]]
}
puts "ir: worst static drop [join $summary {, }] against $ir_share of $supply_volts V"
