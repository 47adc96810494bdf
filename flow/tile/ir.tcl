# hvx_tile static IR estimate

source flow/common/setup.tcl
open_stage TT $::env(FLOW_SDC)
set block [ord::get_db_block]

# Build a clock tree in this session only, so that the clock current spreads
# over its buffers as it will after CTS, rather than all of it flowing in
# the clock gates
clock_tree_synthesis
set_propagated_clock [all_clocks]
detailed_placement
global_connect
estimate_parasitics -placement

# Stand in for the virus with every flop output and every input toggling in
# each clk cycle. The logic between them takes the activity that follows.
set_power_activity -input -activity 1.0 -clock clk
set flop_outputs [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "direction == output"]
set_power_activity -pins $flop_outputs -activity 1.0 -clock clk
report_power > $stage_out/power.rpt
report_power
set core [$block getCoreArea]
set core_mm2 [expr {[um [$core dx]] * [um [$core dy]] * 1e-6}]

# Feed each net at its M6 pins, at points a micron apart along each pin
proc write_sources {net volts file} {
  set out [open $file w]
  set points 0
  foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $::supply_pin_layer} {
          continue
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set x [expr {[$box xMin] + [dbu 0.5]}]} {$x < [$box xMax]} {incr x [dbu 1.0]} {
          puts $out [format "%.3f, %.3f, %.3f, %.3f" [um $x] [um $y] [um [$box dy]] $volts]
          incr points
        }
      }
    }
  }
  close $out
  return $points
}

# Worst drop over the cells' supply pins, from the voltage file
proc worst_drop {file volts} {
  set channel [open $file]
  gets $channel
  set worst 0.0
  while {[gets $channel line] >= 0} {
    set drop [expr {abs($volts - [lindex [split $line ,] end])}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $channel
  return $worst
}

# Solve both nets
set supply $corner_voltage(TT)
set power [sta::design_power [sta::cmd_scene]]
set lines [list [format "power %.1f mW over %.5f mm2 of core, %.2f W/mm2 at TT" \
  [expr {[lindex $power 3] * 1e3}] $core_mm2 [expr {[lindex $power 3] / $core_mm2}]]]
foreach {net volts} [list VDD $supply VSS 0.0] {
  set sources $stage_out/$net.sources.csv
  puts "$net: [write_sources $net $volts $sources] source points on $supply_pin_layer"
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $sources -voltage_file $stage_out/$net.voltage.csv \
    -error_file $stage_out/$net.errors.rpt
  set drop [worst_drop $stage_out/$net.voltage.csv $volts]
  lappend lines [format "%s worst drop %.2f mV, %.2f%% of %.2f V" $net [expr {$drop * 1e3}] \
    [expr {100 * $drop / $supply}] $supply]
}

# Write the figures
set report [open $stage_out/ir.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
