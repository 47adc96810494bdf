# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set out $::env(FLAT_OUT)
set clocks [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "propagated"}]
set tiles 8
set corners {SS FF}
set failures {}
file mkdir $out
set started [clock seconds]

proc say {text} { puts "flat: $text" }

# Check the inputs
if {$mode ni {func shift} || $clocks ni {propagated tiles ideal}} {
  error "FLAT_MODE must be func or shift, and FLAT_CLOCKS propagated, tiles or ideal"
}
set inputs [list $top_netlist $tile_netlist constraints/bolson_hvx_$mode.sdc]
foreach corner $corners {
  set top_spef($corner) $::env(FLAT_TOP_SPEF_$corner)
  set tile_spef($corner) $::env(FLAT_TILE_SPEF_$corner)
  lappend inputs $top_spef($corner) $tile_spef($corner)
}
foreach file $inputs {
  if {![file readable $file]} { error "missing input $file" }
}

# Read both corners' cell libraries
source flow/hvx_tile.cfg.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach lib $lib_files($corner) {
    read_liberty -corner $corner $lib
  }
}

# Link the top with the tile's netlist in each tile instance
read_verilog $tile_netlist
read_verilog $top_netlist
link_design bolson_hvx
say "linked $top_netlist with $tiles copies of $tile_netlist"

# Read the parasitics of each level and corner
foreach corner $corners {
  read_spef -corner $corner $top_spef($corner)
  for {set k 0} {$k < $tiles} {incr k} {
    read_spef -corner $corner -path u_tile$k $tile_spef($corner)
  }
  say "read $top_spef($corner) and $tile_spef($corner) at $corner"
}

# Find the clock trees
# Before its tree, a level's clock net or a clock gate drives the register clock pins straight.
set widest [dict create top 0 tile 0]
set direct [dict create top 0 tile 0]
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict incr sinks [get_full_name [get_nets -of_objects $pin]]
}
dict for {net count} $sinks {
  set level [expr {[string match u_tile* $net] ? "tile" : "top"}]
  dict set widest $level [expr {max($count, [dict get $widest $level])}]
  if {[regexp {^(u_tile[0-9]+/)?(clk|ring_clk)$} $net]} { dict set direct $level 1 }
}
foreach level {top tile} {
  set tree($level) [expr {[dict get $widest $level] <= 64 && ![dict get $direct $level]}]
  say "$level: widest register clock net [dict get $widest $level] sinks, [expr {$tree($level) ? "clock tree" : "no clock tree"}]"
}
if {($clocks eq "propagated" && !($tree(top) && $tree(tile))) || ($clocks eq "tiles" && !$tree(tile))} {
  error "clocks $clocks asks for a clock tree that is missing: FLAT_CLOCKS=tiles or ideal gives a trial run"
}

# Read the mode's constraints and propagate the clocks
# The port budgets take a reference pin only once both trees are built. With clocks from the
# tiles on, the top's registers stay ideal and each tile's tree starts at its clock pin.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc constraints/bolson_hvx_$mode.sdc
say "read constraints/bolson_hvx_$mode.sdc, clocks $clocks"
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} elseif {$clocks eq "tiles"} {
  for {set k 0} {$k < $tiles} {incr k} {
    set_propagated_clock [get_pins -of_objects [get_nets "u_tile$k/clk u_tile$k/ring_clk"] -filter "direction == input"]
  }
}

# Set the tile's configuration word exception in every copy
# The tile's constraints bound the words, ring_clk to clk, by one ring_clk period without a
# hold check. The top's constraints see the tile as a block, so each copy is set here.
for {set k 0} {$k < $tiles} {incr k} {
  set words [get_cells u_tile$k/*word_q*]
  if {[llength $words] == 0} { error "no configuration words in u_tile$k" }
  set_max_delay -ignore_clock_latency -from $words -to [get_clocks clk] $ring_period
  set_false_path -hold -from $words -to [get_clocks clk]
}

# Sort the registers by level
set tile_registers {}
set top_registers {}
foreach cell [all_registers -edge_triggered] {
  if {[regexp {^u_tile([0-9]+)/} [get_full_name $cell] -> k]} {
    dict lappend tile_registers $k $cell
  } else {
    lappend top_registers $cell
  }
}
set all_tile_registers [concat {*}[dict values $tile_registers]]
say "[llength $all_tile_registers] tile registers, [llength $top_registers] top registers"

# Worst slack of a group of paths, in ps, or "none"
proc worst {delay corner args} {
  with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner \
    -group_path_count 1 -format end {*}$args]
  set slacks [regexp -all -line -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text]
  if {$slacks eq ""} { return none }
  return [tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]]
}

# Time each group at both corners
set groups [list all {}]
for {set k 0} {$k < $tiles - 1} {incr k} {
  set next [expr {$k + 1}]
  lappend groups "tile $k to $next" \
    [list -from [dict get $tile_registers $k] -to [dict get $tile_registers $next]]
}
lappend groups "top to tiles" [list -from [concat $top_registers [all_inputs]] -to $all_tile_registers]
lappend groups "tiles to top" [list -from $all_tile_registers -to [concat $top_registers [all_outputs]]]
set table [open $out/flat_$mode.rpt w]
puts $table [format "%-14s %-6s %10s %10s" group corner setup_ps hold_ps]
foreach {group options} $groups {
  foreach corner $corners {
    set setup [worst max $corner {*}$options]
    set hold [worst min $corner {*}$options]
    puts $table [format "%-14s %-6s %10s %10s" $group $corner $setup $hold]
    say [format "%-14s %-3s setup %8s ps  hold %8s ps" $group $corner $setup $hold]
    foreach {kind slack} [list setup $setup hold $hold] {
      if {$slack eq "none"} {
        lappend failures "no $kind path in group $group at $corner"
      } elseif {$slack < 0} {
        lappend failures "$group $kind at $corner: $slack ps"
      }
    }
  }
}

# Write the worst paths
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $out/flat_${mode}_${corner}_setup.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $out/flat_${mode}_${corner}_hold.rpt
}

# Clock latency of each pin at a corner, midway between early and late, in ps
proc latencies {pins corner} {
  set found {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      error "no rising clk arrival at [get_full_name $pin]"
    }
    lappend found [expr {($early + $late) / 2.0}]
  }
  return $found
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Measure the skew between neighbouring tiles' port registers
# The launch is tile k's output register R6, the capture tile k+1's input register R0. A
# positive skew clocks the capture later and eats into the hold margin of the hop, so a skew
# past that margin shows as a hold miss of the hop's group above.
if {$clocks eq "ideal"} {
  say "skew between tiles not measured: clocks are ideal"
} else {
  puts $table ""
  puts $table [format "%-14s %-6s %10s %10s %10s" hop corner mean_ps worst_ps hold_ps]
  for {set k 0} {$k < $tiles - 1} {incr k} {
    set next [expr {$k + 1}]
    set launch [get_pins -of_objects [get_fanin -to [get_pins u_tile$k/hv_out_*] -startpoints_only -only_cells -flat] \
      -filter "is_register_clock == true"]
    set capture [get_pins -of_objects [get_fanout -from [get_pins u_tile$next/hv_in_*] -endpoints_only -only_cells -flat] \
      -filter "is_register_clock == true"]
    if {[llength $launch] == 0 || [llength $capture] == 0} {
      error "no port registers found between u_tile$k and u_tile$next"
    }
    foreach corner $corners {
      set early [latencies $launch $corner]
      set late [latencies $capture $corner]
      set skew [expr {[mean $late] - [mean $early]}]
      set spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
      set hold [worst min $corner -from [get_cells -of_objects $launch] -to [get_cells -of_objects $capture]]
      puts $table [format "%-14s %-6s %10.1f %10.1f %10s" "tile $k to $next" $corner $skew $spread $hold]
      say [format "skew tile %d to %d at %s: mean %.1f ps, worst %.1f ps, hold slack %s ps" \
        $k $next $corner $skew $spread $hold]
      if {$hold eq "none"} {
        lappend failures "no hold path from the port registers of tile $k to $next at $corner"
      }
    }
  }
}
close $table

# Give the verdict
set elapsed [expr {[clock seconds] - $started}]
if {[llength $failures]} {
  foreach failure $failures { say "miss: $failure" }
  say "FAIL in mode $mode, [llength $failures] misses, $elapsed s"
  exit 1
}
say "PASS in mode $mode, clocks $clocks, $elapsed s"
