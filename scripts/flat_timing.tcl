# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set out $::env(FLAT_OUT)
set clocks [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "propagated"}]
set min_slack [expr {[info exists ::env(FLAT_MIN_SLACK)] ? $::env(FLAT_MIN_SLACK) : 0}]
set tiles 8
set corners {SS FF}
set failures {}
file mkdir $out
set started [clock seconds]

proc say {text} { puts "flat: $text" }

# Name of the design that a SPEF describes
proc spef_design {file} {
  set channel [open $file]
  for {set n 0} {$n < 20 && [gets $channel line] >= 0} {incr n} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} {
      close $channel
      return $design
    }
  }
  close $channel
  return ""
}

# Check the inputs
if {$mode ni {func shift} || $clocks ni {propagated tiles ideal}} {
  error "FLAT_MODE must be func or shift, and FLAT_CLOCKS propagated, tiles or ideal"
}
if {![string is double -strict $min_slack]} { error "FLAT_MIN_SLACK must be a number of ps" }
set inputs [list $top_netlist $tile_netlist constraints/bolson_hvx_$mode.sdc]
foreach corner $corners {
  set top_spef($corner) $::env(FLAT_TOP_SPEF_$corner)
  set tile_spef($corner) $::env(FLAT_TILE_SPEF_$corner)
  lappend inputs $top_spef($corner) $tile_spef($corner)
}
foreach file $inputs {
  if {![file readable $file]} { error "missing input $file" }
}
foreach corner $corners {
  foreach {file design} [list $top_spef($corner) bolson_hvx $tile_spef($corner) hvx_tile] {
    set found [spef_design $file]
    if {$found ne $design} { error "$file describes \"$found\", not $design" }
  }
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

# Check that every loaded net has its parasitics
# The extraction leaves out nets with a driver and no load, such as the unused carry outputs
# of adders, and the report lists their drivers too. Those are counted apart.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set dangling 0
set missing {}
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend missing $name
  } elseif {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} {
    lappend missing [get_full_name $pin]
  } else {
    incr dangling
  }
}
say "parasitics: $dangling drivers without a load left out, [llength $missing] loaded drivers without parasitics"
if {[llength $missing]} {
  error "[llength $missing] loaded drivers have no parasitics, such as [lrange $missing 0 2]"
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

# Find the tiles' clock roots
set roots {}
for {set k 0} {$k < $tiles} {incr k} {
  foreach pin [get_pins -of_objects [get_nets "u_tile$k/clk u_tile$k/ring_clk"] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[string match u_tile$k/* $name] && $name ni [list u_tile$k/clk u_tile$k/ring_clk]} {
      lappend roots [get_cells -of_objects $pin]
    }
  }
}
if {![llength $roots]} { error "no clock root cells found in the tiles" }

# Read the mode's constraints and propagate the clocks
# The port budgets take a reference pin only once both trees are built. With clocks from the
# tiles on, the top's registers stay ideal and each tile's tree starts at its clock pin.
# The tiles' clock roots are cut while the constraints pick the reference register. Sign-off
# reads each tile by its views and counts the budgets from the register nearest the mean of the
# top's own registers. Flat, the tiles' registers outnumber the top's and would move the
# reference into a tile, 9.6 ps earlier at SS and on another branch of the tree.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
set_disable_timing $roots
read_sdc constraints/bolson_hvx_$mode.sdc
set references {}
if {$clocks eq "propagated"} {
  foreach clock {clk ring_clk} {
    dict set references $clock [lindex [at_mean_arrival $clock] end]
  }
}
unset_disable_timing $roots
say "read constraints/bolson_hvx_$mode.sdc, clocks $clocks, with [llength $roots] tile clock roots cut"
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
say "[llength [concat {*}[dict values $tile_registers]]] tile registers, [llength $top_registers] top registers"

# Clock arrival of a register clock pin at a corner, midway between early and late, in ps
proc arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} { return "" }
  expr {($early + $late) / 2.0}
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Show where the port budgets count from
# The reference must be one of the top's own registers, as in sign-off.
if {$clocks eq "propagated"} {
  set top_pins {}
  foreach pin [get_pins -of_objects $top_registers -filter "is_register_clock == true"] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend top_pins $pin }
  }
  foreach clock {clk ring_clk} {
    set reference [dict get $references $clock]
    if {[llength [get_pins -quiet $reference]] != 1} { error "no reference pin for $clock" }
    if {[string match u_tile* [get_full_name $reference]]} {
      error "budgets on $clock count from [get_full_name $reference], a tile register, not one of the top's own"
    }
    foreach corner $corners {
      set own [lmap pin $top_pins { arrival $pin $clock $corner }]
      set own [lsearch -all -inline -not -exact $own ""]
      set at [arrival $reference $clock $corner]
      say [format "budgets on %s count from %s at %s: %.1f ps, %+.1f ps from the mean of the top's own registers" \
        $clock [get_full_name $reference] $corner $at [expr {$at - [mean $own]}]]
    }
  }
}

# Worst path of a group at a corner: slack in ps, the names of its startpoint and endpoint,
# and the endpoint itself, or nothing
proc worst {delay corner options} {
  set ends [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1 {*}$options]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  set endpoint [get_property $end endpoint]
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name $endpoint] $endpoint
}

# Groups of paths
# A path crosses a tile edge where it passes the tile's pins. Paths inside a tile are timed
# tile by tile, and the worst tile stands for the group.
set edge_pins {}
set hops {}
for {set k 0} {$k < $tiles} {incr k} {
  lappend edge_pins {*}[get_pins "u_tile$k/ring_in_* u_tile$k/ring_out_* u_tile$k/rst_n u_tile$k/ring_rst_n
                                   u_tile$k/scan_in* u_tile$k/scan_out*"]
  if {$k > 0} { lappend hops {*}[get_pins u_tile$k/hv_in_*] }
}
set groups [list \
  "all" {} \
  "north act in" [list -through [get_pins u_tile*/act_in*]] \
  "north flags" [list -through [get_pins u_tile*/flag_out*]] \
  "west hop" [list -through [get_pins u_tile0/hv_in_*]] \
  "tile hops" [list -through $hops] \
  "east hop" [list -through [get_pins u_tile7/hv_out_*]] \
  "ring rst scan" [list -through $edge_pins] \
  "top own" [list -from [concat $top_registers [all_inputs]] -to [concat $top_registers [all_outputs]]] \
  "inside tiles" {}]

# Time each group at both corners
set table [open $out/flat_$mode.rpt w]
puts $table "Flat timing of bolson_hvx, mode $mode, clocks $clocks, slack in ps"
puts $table [format "%-13s %-3s %-5s %9s  %s" group at check slack "startpoint -> endpoint"]
foreach corner $corners {
  set paths($corner) [open $out/flat_${mode}_${corner}_paths.rpt w]
}
foreach {group options} $groups {
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      if {$group eq "inside tiles"} {
        set found {}
        dict for {k cells} $tile_registers {
          set path [worst $delay $corner [list -from $cells -to $cells]]
          if {[llength $path] && (![llength $found] || [lindex $path 0] < [lindex $found 0])} {
            set found $path
            set used [list -from $cells -to $cells]
          }
        }
      } else {
        set found [worst $delay $corner $options]
        set used $options
      }
      if {![llength $found]} {
        lappend failures "no $check path in group $group at $corner"
        say [format "%-13s %-3s %-5s %9s" $group $corner $check none]
        puts $table [format "%-13s %-3s %-5s %9s" $group $corner $check none]
        continue
      }
      lassign $found slack from to endpoint
      set line [format "%-13s %-3s %-5s %9.2f  %s -> %s" $group $corner $check $slack $from $to]
      say $line
      puts $table $line
      if {$slack < $min_slack} {
        lappend failures [format "%s %s at %s: %.2f ps, limit %s ps" $group $check $corner $slack $min_slack]
      }

      # Write the whole path, found again by its endpoint within the group
      set within [dict remove $used -to]
      with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner \
        -group_path_count 1 -format full_clock_expanded -digits 1 {*}$within -to $endpoint]
      puts $paths($corner) "Group $group, $check\n$text"
    }
  }
}
foreach corner $corners { close $paths($corner) }
close $table

# Give the verdict
set elapsed [expr {[clock seconds] - $started}]
if {[llength $failures]} {
  foreach failure $failures { say "miss: $failure" }
  say "FAIL in mode $mode, clocks $clocks, [llength $failures] misses, $elapsed s"
  exit 1
}
say "PASS in mode $mode, clocks $clocks, limit $min_slack ps, $elapsed s"
