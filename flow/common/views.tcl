# Hand-off views of a routed level

source flow/common/setup.tcl

# Read the routed level at one corner, the top with the tiles through their
# views. Each corner is written in a session of its own: with several corners
# loaded, every view would get the slow corner's clock-to-output and hide hold
# misses in the level above.
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $stage_in
puts "views: $stage_in at $corner"

# Read the constraints without the port drivers, because the timing model
# would count the clock port's driving cell into every arc and make hold
# from the level look about 25 ps better above it than it is
set ::without_drivers 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set constraints $stage_out/${design}_$corner.sdc
write_sdc $constraints
set channel [open $constraints]
set drivers [regexp -all -line {^\s*set_driving_cell} [read $channel]]
close $channel
if {$drivers} {
  error "views: $drivers set_driving_cell lines are still in force"
}

# Extract the routed wires
extract_routes $stage_out/${design}_$corner.spef
read_spef $stage_out/${design}_$corner.spef
puts "views: wrote $stage_out/${design}_$corner.spef"

# Write the timing view
set view $stage_out/${design}_$corner.lib
set model $stage_out/${design}_$corner.model.lib
file delete $view
write_timing_model -library_name ${design}_$corner -cell_name $design $model
puts "views: wrote $model"

# Move each output's own load into its tables
# The model gives an output the load of its own net as capacitance and starts the load axes
# of its tables there. A reader that leaves an output's capacitance out of the net above (the
# timer adds it) would read the output early by that load's delay, so the axes are shifted to
# start at zero and the capacitance is dropped.
proc load_text {value} {
  regsub {\.?0+$} [format %.4f $value] ""
}
set channel [open $model]
set lines [split [read $channel] "\n"]
close $channel

# Find the load axes, the outputs' capacitance lines and the templates of their tables
set template ""
set pin ""
set output 0
set number 0
set load_lines {}
foreach line $lines {
  if {[regexp {^\s*lu_table_template\s*\(\s*(\w+)\s*\)} $line -> name]} {
    set template $name
  } elseif {$template ne ""} {
    if {[regexp {^\s*variable_(\d)\s*:\s*total_output_net_capacitance\s*;} $line -> index]} {
      set load_index($template) $index
    } elseif {[regexp {^\s*index_(\d)\s*\(\s*"([^"]*)"} $line -> index values] &&
              [info exists load_index($template)] && $index == $load_index($template)} {
      set axis($template) [list $number [split $values ,]]
    } elseif {[regexp {^\s*\}} $line]} {
      set template ""
    }
  } elseif {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind name]} {
    set pin [expr {$kind eq "pin" ? $name : ""}]
    set output 0
  } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*output\s*;} $line]} {
    set output 1
  } elseif {$output && [regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
    set own($pin) $value
    lappend load_lines $number $pin
  } elseif {$output && [regexp {^\s*((rise|fall)_capacitance|(rise|fall)_capacitance_range|max_capacitance)\s*[:(]} $line]} {
    lappend load_lines $number $pin
  } elseif {$output && [regexp {^\s*\w+\s*\(\s*(\w+)\s*\)\s*\{} $line -> name] && [info exists axis($name)]} {
    lappend users($name) $pin
  }
  incr number
}

# Shift each output's axes, which must start at its own load
foreach template [array names users] {
  lassign $axis($template) number values
  set start [lindex $values 0]
  foreach pin [lsort -unique $users($template)] {
    if {abs($own($pin) - $start) > 1e-3} {
      error "views: $template starts at $start fF, not at the $own($pin) fF of $pin"
    }
  }
  set values [lmap value $values { load_text [expr {$value - $start}] }]
  lset lines $number [regsub {"[^"]*"} [lindex $lines $number] "\"[join $values ,]\""]
}

# Take the own load off the outputs' capacitance and limits
foreach {number pin} $load_lines {
  set line [lindex $lines $number]
  if {[regexp {^(\s*max_capacitance\s*:\s*)([0-9.eE+-]+)(.*)$} $line -> head value tail]} {
    set line $head[load_text [expr {$value - $own($pin)}]]$tail
  } elseif {[regexp {_range} $line]} {
    regsub {\(.*\)} $line "(0, 0)" line
  } else {
    regsub {:\s*[0-9.eE+-]+} $line ": 0" line
  }
  lset lines $number $line
}

# Write the view with a note of the change under the tool's own line
set channel [open $view w]
puts $channel [lindex $lines 0]
puts $channel "/* Adjusted by flow/common/views.tcl: output load axes count the load outside the cell only, and output pins carry no capacitance. */"
puts -nonewline $channel [join [lrange $lines 1 end] "\n"]
close $channel
file delete $model
puts "views: wrote $view, [array size users] load axes of [array size own] outputs start at the load outside"

# Write the abstract and the netlist once, in the slow corner's session.
# Every layer that the level uses is blocked over its whole area, so the top
# crosses a tile on M7 only and lands its straps on the M6 supply pins.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_out/$design.lef
  puts "views: wrote $stage_out/$design.lef"
  write_verilog -remove_cells $filler_cells $stage_out/$design.v
  puts "views: wrote $stage_out/$design.v"
}
