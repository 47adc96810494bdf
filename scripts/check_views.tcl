# Hand-off views against routed timing

set level $::env(VIEWS_LEVEL)
set view_corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
set tolerance [expr {[info exists ::env(VIEWS_TOLERANCE)] ? $::env(VIEWS_TOLERANCE) : 2}]
set compared_tiles [expr {[info exists ::env(VIEWS_TILES)] ? $::env(VIEWS_TILES) : "0 3 7"}]
set tiles 8
set failures {}
file mkdir $out
set started [clock seconds]

proc say {text} { puts "check_views: $text" }

# Check the inputs
if {$level ni {hvx_tile bolson_hvx flat}} { error "VIEWS_LEVEL must be hvx_tile, bolson_hvx or flat" }
if {$view_corner ni {SS TT FF}} { error "VIEWS_CORNER must be SS, TT or FF" }
if {![string is double -strict $tolerance] || $tolerance < 0} { error "VIEWS_TOLERANCE must be a number of ps" }
set tile_views $::env(VIEWS_TILE_VIEWS)
set tile_view $tile_views/hvx_tile_$view_corner.lib
set inputs [list $tile_view]
if {$level ne "bolson_hvx"} {
  set tile_netlist $::env(VIEWS_TILE_NETLIST)
  set tile_spef [string map [list CORNER $view_corner] $::env(VIEWS_TILE_SPEF)]
  lappend inputs $tile_netlist $tile_spef
}
if {$level ne "hvx_tile"} {
  set top_netlist $::env(VIEWS_TOP_NETLIST)
  set top_spef [string map [list CORNER $view_corner] $::env(VIEWS_TOP_SPEF)]
  lappend inputs $top_netlist $top_spef
}
if {$level eq "bolson_hvx"} {
  set top_view $::env(VIEWS_TOP_VIEWS)/bolson_hvx_$view_corner.lib
  lappend inputs $top_view
}
foreach file $inputs {
  if {![file readable $file]} { error "missing input $file" }
}
set module [expr {$level eq "hvx_tile" ? "hvx_tile" : "bolson_hvx"}]
set sdc constraints/${module}_func.sdc
set view [expr {$level eq "bolson_hvx" ? $top_view : $tile_view}]

# Liberty view
# The reader keeps what the check needs: each lookup table template, each pin's capacitance, and
# each timing group of each pin with its related pin, type, whether it has an sdf_cond (the early
# arcs) and its tables.
proc read_view {file} {
  set channel [open $file]
  set text [string map [list "\\\n" ""] [read $channel]]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)} $text]} {
    error "$file is not in ps and fF"
  }
  set templates [dict create scalar {variables {} indices {}}]
  set arcs [dict create]
  set capacitances [dict create]
  set template ""
  set pin ""
  set arc ""
  set table ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^lu_table_template\s*\(\s*(\w+)\s*\)} $line -> template]} {
      dict set templates $template {variables {} indices {}}
    } elseif {$template ne "" && [regexp {^variable_\d\s*:\s*(\w+)} $line -> variable]} {
      dict with templates $template { lappend variables $variable }
    } elseif {$template ne "" && [regexp {^index_\d\s*\(\s*"([^"]*)"} $line -> values]} {
      dict with templates $template { lappend indices [split $values ,] }
    } elseif {[regexp {^cell\s*\(} $line]} {
      set template ""
    } elseif {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      set arc ""
    } elseif {$pin ne "" && [regexp {^capacitance\s*:\s*([0-9.eE+-]+)} $line -> capacitance]} {
      dict set capacitances $pin $capacitance
    } elseif {$pin ne "" && [regexp {^timing\s*\(\s*\)} $line]} {
      set arc [dict create related "" type "" early 0 tables {}]
      dict lappend arcs $pin $arc
    } elseif {$arc ne "" && [regexp {^(related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]+)"?} $line -> key value]} {
      switch $key {
        related_pin { dict set arc related $value }
        timing_type { dict set arc type $value }
        sdf_cond { dict set arc early 1 }
      }
      dict set arcs $pin [lreplace [dict get $arcs $pin] end end $arc]
    } elseif {$arc ne "" && [regexp {^(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)} $line -> kind name]} {
      set table [list $kind $name]
    } elseif {$table ne "" && [regexp {^values\s*\((.*)\)\s*;} $line -> body]} {
      set rows [lmap row [regexp -all -inline {"[^"]*"} $body] { split [string trim $row {"}] , }]
      dict set arc tables [lindex $table 0] [list [lindex $table 1] $rows]
      dict set arcs $pin [lreplace [dict get $arcs $pin] end end $arc]
      set table ""
    }
  }
  return [dict create templates $templates arcs $arcs capacitances $capacitances]
}

# Linear interpolation on one axis, extrapolated from the end segments
proc interpolate {axis values x} {
  set last [expr {[llength $axis] - 1}]
  if {$last == 0} { return [lindex $values 0] }
  set i 0
  while {$i < $last - 1 && $x > [lindex $axis [expr {$i + 1}]]} { incr i }
  set x0 [lindex $axis $i]
  set x1 [lindex $axis [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Value of one table of an arc, given a value for each template variable
proc lookup {view arc kind at} {
  if {![dict exists $arc tables $kind]} { return "" }
  lassign [dict get $arc tables $kind] name rows
  set template [dict get $view templates $name]
  set variables [dict get $template variables]
  set indices [dict get $template indices]
  set x [lmap variable $variables { dict get $at $variable }]
  switch [llength $variables] {
    0 { return [lindex $rows 0 0] }
    1 { return [interpolate [lindex $indices 0] [lindex $rows 0] [lindex $x 0]] }
    2 {
      set column [lmap row $rows { interpolate [lindex $indices 1] $row [lindex $x 1] }]
      return [interpolate [lindex $indices 0] $column [lindex $x 0]]
    }
  }
  error "table $name has more than two variables"
}

# Arcs of a view pin of one type, the late or early ones
proc view_arcs {view pin type {early ""}} {
  if {![dict exists $view arcs $pin]} { return {} }
  set found {}
  foreach arc [dict get $view arcs $pin] {
    if {[dict get $arc type] eq $type && ($early eq "" || [dict get $arc early] == $early)} {
      lappend found $arc
    }
  }
  return $found
}

# Worst of some figures of one quantity
proc worst {values quantity} {
  if {![llength $values]} { return "" }
  expr {$quantity in {c2q_early insertion_min} ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}
}

# Read the view under check
set view_data [read_view $view]
say "read $view, [dict size [dict get $view_data arcs]] pins"

# Read the cell libraries
# At the top, the tiles are read through their views, as when the top's views were written.
if {$level eq "bolson_hvx"} {
  set ::env(TILE_VIEWS) $tile_views
  source flow/bolson_hvx.cfg.tcl
} else {
  source flow/hvx_tile.cfg.tcl
}
foreach lib $lib_files($view_corner) {
  read_liberty $lib
}

# Link the level
if {$level ne "bolson_hvx"} { read_verilog $tile_netlist }
if {$level ne "hvx_tile"} { read_verilog $top_netlist }
link_design $module
say "linked $module for $level at $view_corner"

# Read the parasitics
if {$level eq "hvx_tile"} {
  read_spef $tile_spef
  say "read $tile_spef"
} else {
  read_spef $top_spef
  say "read $top_spef"
}
if {$level eq "flat"} {
  foreach k $compared_tiles {
    if {![llength [get_cells -quiet u_tile$k]]} { error "no tile u_tile$k" }
  }
  for {set k 0} {$k < $tiles} {incr k} {
    read_spef -path u_tile$k $tile_spef
  }
  say "read $tile_spef into $tiles tiles"
}

# Read the constraints behind the built trees
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
say "read $sdc, clocks propagated"

# Take out the clock uncertainty and pessimism removal
# The views hold no clock uncertainty, which the level above adds itself. Pessimism removal is
# turned off so that a flat path's capture clock counts from the tile's clock pin in full.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set sta_crpr_enabled 0

# Cut the paths from inputs straight to outputs
# The views have no such arcs, and an output's clock-to-output counts from the registers alone.
if {$level ne "flat"} {
  set_false_path -from [all_inputs -no_clocks] -to [all_outputs]
}

# Record the load of each output of a level alone
set loads [dict create]
if {$level ne "flat"} {
  set constraints $out/${level}_$view_corner.sdc
  write_sdc $constraints
  set channel [open $constraints]
  foreach {- load name} [regexp -all -inline -line {^set_load -pin_load ([0-9.eE+-]+) \[get_ports \{([^\}]+)\}\]} [read $channel]] {
    dict set loads $name $load
  }
  close $channel
}

# Clock pins
# A level's clocks come in at its ports. Flat, each compared tile's clock pin is the tile pin of
# the same name as the clock.
set clock_pins [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {$level ne "flat"} {
    dict set clock_pins "" $name [get_full_name [lindex [get_property $clock sources] 0]]
  } else {
    foreach k $compared_tiles {
      if {![llength [get_pins -quiet u_tile$k/$name]]} { error "no clock pin u_tile$k/$name" }
      dict set clock_pins u_tile$k $name u_tile$k/$name
    }
  }
}

# Slews of a port or pin
proc slews {object} {
  set result {}
  foreach key {min_rise min_fall max_rise max_fall} {
    dict set result $key [get_property $object slew_$key]
  }
  return $result
}

# Time of a level's clock port's rising edge, early and late
# The constraints' driving cell stays for its slew, and its delay, read off an expanded path, is
# taken off every arrival, since the views count from the clock pin. A source latency cannot
# cancel it: one analysis gives launch and capture the same one, and the derates do not.
proc port_times {port clock} {
  set period [get_property [get_clocks $clock] period]
  set times {}
  foreach {delay key edge} [list max early $period min late 0] {
    with_output_to_variable text [list report_checks -path_group $clock -path_delay $delay \
      -format full_clock_expanded -digits 4]
    set pattern "^\\s*-?\[0-9.\]+\\s+(-?\[0-9.\]+)\\s+\\^ [string map {[ \\[ ] \\]} $port] \\(in\\)"
    set lines [regexp -all -inline -line $pattern $text]
    if {![llength $lines]} { error "no path of clock $clock shows its port $port" }
    dict set times $key [expr {[lindex $lines end] - $edge}]
  }
  return $times
}

# Time of a tile's clock pin's rising edge in the flat layout, early and late
# A pin between levels takes the arrival of its net's driver, so the top's wire to the tile's
# first clock buffer counts as the tile's.
proc pin_times {pin} {
  dict create early [get_property [get_pins $pin] arrival_min_rise] late [get_property [get_pins $pin] arrival_max_rise]
}

# Groups of ports
# A bus or a single port is a group, split by the clock of its arcs, and flat by the tile. Each
# figure is the worst of the group's pins: the largest setup and hold requirement, clock-to-output
# and insertion, and the smallest early clock-to-output and insertion.
proc group_of {pin} { regsub {\[[0-9]+\]$} $pin "" }
proc note {table pin clock quantity value} {
  upvar #0 $table data
  set key [list [group_of $pin] $clock $quantity]
  if {[dict exists $data $key $pin]} { set value [worst [list $value [dict get $data $key $pin]] $quantity] }
  dict set data $key $pin $value
}

# Setup and hold requirement of a path from an input pin, counted from the pin's own arrival
# The capture edge is one period after the launch, and the capturing clock reaches its pin at
# clock_time. A path from an input without a delay is timed by a max or min delay that counts no
# clock latency, which no arc can carry: its requirement is taken at the register as for any
# other, and the bound's own figure is kept apart.
proc requirement {end delay start clock_time} {
  set arrival [expr {[get_property $end arrival] - $start}]
  set required [get_property $end required]
  if {[get_property $end startpoint_clock] ne ""} {
    set edge [expr {$delay eq "max" ? [get_property [get_property $end endpoint_clock] period] : 0}]
    if {$delay eq "max"} {
      return [expr {$arrival - ($required - $edge - $clock_time)}]
    }
    return [expr {$required - $edge - $clock_time - $arrival}]
  }
  set endpoint [get_full_name [get_property $end endpoint]]
  set from [get_full_name [get_property $end startpoint]]
  with_output_to_variable text [list report_checks -from $from -to $endpoint -path_delay $delay -digits 4]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(max|min)_delay$} $text -> bound]} {
    error "the path from $from to $endpoint has neither a clock nor a bound"
  }
  set clock_pin [get_property $end endpoint_clock_pin]
  set clock [get_name [get_property $end endpoint_clock]]
  if {$delay eq "max"} {
    set latency [expr {[get_property $clock_pin arrival_min_rise] - $clock_time}]
    set check [expr {$bound - $required}]
    if {$::pass eq "derated"} { dict lappend ::bounded [list $from $clock setup $bound] [expr {$arrival + $check}] }
    return [expr {$arrival + $check - $latency}]
  }
  set latency [expr {[get_property $clock_pin arrival_max_rise] - $clock_time}]
  set check [expr {$required - $bound}]
  if {$::pass eq "derated"} { dict lappend ::bounded [list $from $clock hold $bound] [expr {$check - $arrival}] }
  expr {$latency + $check - $arrival}
}

# Driver of the net at a pin, over the flat design
proc net_driver {pin} {
  set drivers {}
  foreach found [get_fanin -to [get_pins $pin] -flat -pin_levels 1] {
    if {[get_full_name $found] ne $pin && [get_property $found direction] eq "output"} {
      lappend drivers [get_full_name $found]
    }
  }
  if {[llength $drivers] != 1} { error "the net at $pin has [llength $drivers] drivers" }
  lindex $drivers 0
}

# Input pins of the first cells inside a tile on the net at a tile pin
proc first_cells {pin tile} {
  set cells {}
  foreach found [get_fanout -from [get_pins $pin] -flat -pin_levels 1] {
    if {[string match $tile/* [get_full_name $found]] && [get_property $found direction] eq "input" &&
        ![get_property $found is_hierarchical]} {
      lappend cells $found
    }
  }
  if {![llength $cells]} { error "no cell inside $tile on the net at $pin" }
  return $cells
}

# Insertion to the registers of each clock, less the clock pin's edge
# A level alone takes its lowest and highest latency from the timer, which counts each tile's own
# insertion behind its clock pin, as the top's views do. Flat, the tile's registers are taken
# one by one, without the clock gates, as in the tile's views.
proc insertion {table prefix clock_pins times} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pin [dict get $clock_pins $name]
    set early [dict get $times $name early]
    set late [dict get $times $name late]
    if {$prefix eq ""} {
      with_output_to_variable text [list report_clock_latency -clocks $clock -include_internal_latency -digits 4]
      if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $text -> low high]} {
        error "no latency of clock $name"
      }
      note $table $pin $name insertion_min [expr {$low - $early}]
      note $table $pin $name insertion_max [expr {$high - $late}]
      continue
    }
    set lows {}
    set highs {}
    foreach register [all_registers -edge_triggered -clock_pins -clock $clock] {
      if {![string match $prefix* [get_full_name $register]]} continue
      if {[string match ICG* [get_property [get_cells -of_objects $register] ref_name]]} continue
      lappend lows [expr {[get_property $register arrival_min_rise] - $early}]
      lappend highs [expr {[get_property $register arrival_max_rise] - $late}]
    }
    if {![llength $lows]} { error "no registers of clock $name in $prefix" }
    note $table $pin $name insertion_min [tcl::mathfunc::min {*}$lows]
    note $table $pin $name insertion_max [tcl::mathfunc::max {*}$highs]
  }
}

# Measure a level alone
# Each input is timed from its own pin, so that its driving cell stays out of the figure but
# sets its slew. Each output is timed from the registers alone.
proc measure_level {table} {
  set times [dict create]
  dict for {name port} [dict get $::clock_pins ""] {
    dict set times $name [port_times $port $name]
  }
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      foreach rf {rise fall} {
        foreach {delay quantity edge} {max setup early min hold late} {
          foreach end [find_timing_paths -${rf}_from $port -to $clock -path_delay $delay -group_path_count 1] {
            if {[get_property [get_property $end endpoint] is_port]} continue
            set start [get_property [lindex [get_property $end points] 0] arrival]
            note $table $name $clock_name $quantity [requirement $end $delay $start [dict get $times $clock_name $edge]]
          }
        }
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach {delay quantity edge} {max c2q_late late min c2q_early early} {
      foreach end [find_timing_paths -to $port -path_delay $delay -group_path_count 1] {
        set clock [get_name [get_property $end startpoint_clock]]
        note $table $name $clock $quantity [expr {[get_property $end arrival] - [dict get $times $clock $edge]}]
      }
    }
  }
  insertion $table "" [dict get $::clock_pins ""] $times
  return $times
}

# Measure a tile inside the flat layout
# A pin between levels takes its net's driver's arrival, so the clock's part starts at the top's
# driver. An input's part starts at the tile's first cell, leaving out the net across the edge,
# whose top wire can be long, and the tile's short wire with it; an output's part ends at the
# tile's driver. Arrivals are read off the pins, since with both levels linked the timer gives
# no pins for the points of paths found after about the first thousand.
proc measure_tile {table tile} {
  set times [dict create]
  dict for {name pin} [dict get $::clock_pins $tile] {
    dict set times $name [pin_times $pin]
  }
  set clock_names [dict values [dict get $::clock_pins $tile]]
  foreach pin [get_pins $tile/* -filter "direction == input"] {
    set name [get_full_name $pin]
    if {$name in $clock_names} continue
    set first ""
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      foreach rf {rise fall} {
        foreach {delay quantity edge} {max setup early min hold late} {
          foreach end [find_timing_paths -${rf}_through $pin -to $clock -path_delay $delay -group_path_count 1] {
            if {![string match $tile/* [get_full_name [get_property $end endpoint]]]} continue
            if {$first eq ""} { set first [first_cells $name $tile] }
            set arrivals [lmap cell_pin $first { get_property $cell_pin arrival_${delay}_$rf }]
            set start [tcl::mathfunc::$delay {*}$arrivals]
            note $table $name $clock_name $quantity [requirement $end $delay $start [dict get $times $clock_name $edge]]
          }
        }
      }
    }
  }
  foreach pin [get_pins $tile/* -filter "direction == output"] {
    set name [get_full_name $pin]
    set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1]
    if {![llength $ends]} continue
    set clock [get_name [get_property [lindex $ends 0] startpoint_clock]]
    set driver [get_pins [net_driver $name]]
    set late [tcl::mathfunc::max [get_property $driver arrival_max_rise] [get_property $driver arrival_max_fall]]
    set early [tcl::mathfunc::min [get_property $driver arrival_min_rise] [get_property $driver arrival_min_fall]]
    note $table $name $clock c2q_late [expr {$late - [dict get $times $clock late]}]
    note $table $name $clock c2q_early [expr {$early - [dict get $times $clock early]}]
  }
  insertion $table $tile/ [dict get $::clock_pins $tile] $times
  return $times
}

# Measure a level, or each compared tile, into a table
proc measure {table} {
  if {$::level ne "flat"} {
    set times [measure_level $table]
    dict for {name port} [dict get $::clock_pins ""] {
      say [format "clock %s: %s driven at %.2f ps early, %.2f ps late" $name $port \
        [dict get $times $name early] [dict get $times $name late]]
    }
  } else {
    foreach k $::compared_tiles {
      set times [measure_tile $table u_tile$k]
      dict for {name pin} [dict get $::clock_pins u_tile$k] {
        say [format "clock %s: %s reached at %.2f ps early, %.2f ps late" $name $pin \
          [dict get $times $name early] [dict get $times $name late]]
      }
    }
  }
}
# Count of pin figures in a table
proc count {table} {
  upvar #0 $table data
  tcl::mathop::+ 0 {*}[lmap key [dict keys $data] { dict size [dict get $data $key] }]
}

# Time with the constraints' derates, then without them
# The views' setup and hold arcs hold the level's derates, since the level above derates no check.
# Clock-to-output and clock tree arcs leave them out, since the level above derates every cell arc,
# a view's too. Each is held to its own figure, and the derates' share is shown beside it.
set bounded [dict create]
set derated [dict create]
set pass derated
measure derated
say "timed [count derated] pin figures with the derates"
set nominal [dict create]
foreach {edge type} {-early -cell_delay -late -cell_delay -early -net_delay -late -net_delay} {
  set_timing_derate $edge $type 1.0
}
set pass nominal
measure nominal
say "timed [count nominal] pin figures without them"

# Effective load of the tile's driver at a tile output in the flat layout
proc effective_load {pin} {
  set driver [net_driver $pin]
  set from [lindex [get_pins -of_objects [get_cells -of_objects [get_pins $driver]] -filter "direction == input"] 0]
  with_output_to_variable text [list report_dcalc -from $from -to [get_pins $driver] -digits 4]
  set found [regexp -all -inline {Ceff=([0-9.]+)} $text]
  if {![llength $found]} { return [get_property [get_nets -of_objects [get_pins $driver]] capacitance] }
  tcl::mathfunc::max {*}[lmap {- value} $found { set value }]
}
# Read the view's arcs of one pin at its slews and load
# Setup takes the early clock and the late data slew, hold the other way round. A level's output
# is read at the constraints' load, as the level above reads it, and again with the capacitance
# that the view gives the pin added (none, since the views count only the load outside). Flat, an
# input takes the slew at the tile's first cells, after the top's wire, and an output the
# effective load of the tile's driver, which counts the tile's own share of the net (under
# 0.5 fF) that the tables leave out.
proc read_arcs {pin view_pin clock_slews} {
  if {$::level eq "flat" && [get_property [get_pins $pin] direction] eq "input"} {
    set slew [dict create]
    foreach cell_pin [first_cells $pin [lindex [split $pin /] 0]] {
      dict for {key value} [slews $cell_pin] {
        if {![dict exists $slew $key] || ($value > [dict get $slew $key]) == [string match max* $key]} {
          dict set slew $key $value
        }
      }
    }
  } else {
    set slew [slews [get_pins -quiet $pin][get_ports -quiet $pin]]
  }
  foreach {type quantity early} {setup_rising setup "" hold_rising hold "" rising_edge c2q_late 0 rising_edge c2q_early 1} {
    foreach arc [view_arcs $::view_data $view_pin $type $early] {
      set clock [dict get $arc related]
      set clock_slew [dict get $clock_slews $clock]
      set values {}
      switch $quantity {
        setup - hold {
          set clock_at [dict get $clock_slew [expr {$quantity eq "setup" ? "min_rise" : "max_rise"}]]
          set side [expr {$quantity eq "setup" ? "max" : "min"}]
          foreach {kind data_at} [list rise_constraint [dict get $slew ${side}_rise] fall_constraint [dict get $slew ${side}_fall]] {
            lappend values [lookup $::view_data $arc $kind \
              [dict create related_pin_transition $clock_at constrained_pin_transition $data_at]]
          }
        }
        c2q_late - c2q_early {
          set clock_at [dict get $clock_slew [expr {$quantity eq "c2q_late" ? "max_rise" : "min_rise"}]]
          if {![dict exists $::loads $pin]} { dict set ::loads $pin [effective_load $pin] }
          set load [dict get $::loads $pin]
          foreach kind {cell_rise cell_fall} {
            lappend values [lookup $::view_data $arc $kind \
              [dict create input_net_transition $clock_at total_output_net_capacitance $load]]
          }
          if {$::level ne "flat"} {
            set own [expr {$load + [dict get $::view_data capacitances $view_pin]}]
            set owned [lmap kind {cell_rise cell_fall} { lookup $::view_data $arc $kind \
              [dict create input_net_transition $clock_at total_output_net_capacitance $own] }]
            note viewed_own $pin $clock $quantity [worst $owned $quantity]
          }
        }
      }
      set values [lsearch -all -inline -not -exact $values ""]
      if {[llength $values]} { note viewed $pin $clock $quantity [worst $values $quantity] }
    }
  }
}

# Read the view at every clock pin and port, flat at the pins that the layout times
set viewed [dict create]
set viewed_own [dict create]
set untimed [dict create]
if {$level eq "flat"} {
  dict for {key values} $derated {
    foreach pin [dict keys $values] { set timed($pin) 1 }
  }
}
dict for {prefix pins} $clock_pins {
  set clock_slews [dict create]
  dict for {name pin} $pins {
    dict set clock_slews $name [slews [get_pins -quiet $pin][get_ports -quiet $pin]]
  }
  dict for {name pin} $pins {
    set view_pin [expr {$prefix eq "" ? $pin : [string range $pin [string length $prefix/] end]}]
    foreach {type quantity kind} {min_clock_tree_path insertion_min min_rise max_clock_tree_path insertion_max max_rise} {
      foreach arc [view_arcs $view_data $view_pin $type] {
        note viewed $pin $name $quantity [lookup $view_data $arc cell_rise \
          [dict create input_net_transition [dict get $clock_slews $name $kind]]]
      }
    }
  }
  if {$prefix eq ""} {
    set ports [concat [all_inputs -no_clocks] [all_outputs]]
  } else {
    set ports [get_pins $prefix/* -filter "direction == input || direction == output"]
  }
  foreach port $ports {
    set pin [get_full_name $port]
    if {$pin in [dict values $pins]} continue
    set view_pin [expr {$prefix eq "" ? $pin : [string range $pin [string length $prefix/] end]}]
    if {$level eq "flat" && ![info exists timed($pin)]} {
      if {[llength [view_arcs $view_data $view_pin setup_rising]] || [llength [view_arcs $view_data $view_pin rising_edge]]} {
        dict incr untimed [group_of $pin]
      }
      continue
    }
    read_arcs $pin $view_pin $clock_slews
  }
}
say "read [count viewed] pin figures from the view"

# Worst figure of a group, over the given pins or all of them
proc figure {table key quantity {pins ""}} {
  upvar #0 $table data
  if {![dict exists $data $key]} { return "" }
  set values [dict get $data $key]
  if {$pins ne ""} { set values [dict filter $values script {pin -} { expr {$pin in $pins} }] }
  worst [dict values $values] $quantity
}

# Pins of a group in a table
proc pins_of {table key} {
  upvar #0 $table data
  expr {[dict exists $data $key] ? [dict keys [dict get $data $key]] : {}}
}

# Offset of each compared tile's clock pin in the flat layout
# The view counts the tile's clock from its pin, whose wire it lumps into the pin's capacitance.
# Flat, that wire is timed whole from the top's driver. The difference shows in the insertion,
# which is reported but not held to the tolerance, and is taken out of the figures behind it.
set offsets [dict create]
if {$level eq "flat"} {
  dict for {prefix pins} $clock_pins {
    dict for {name pin} $pins {
      foreach {quantity edge} {insertion_min early insertion_max late} {
        set key [list $pin $name $quantity]
        set flat_value [figure nominal $key $quantity]
        set view_value [figure viewed $key $quantity]
        if {$flat_value eq "" || $view_value eq ""} { error "no insertion of $pin to compare" }
        dict set offsets $pin $edge [expr {$flat_value - $view_value}]
      }
      set line [format "clock pin %s: flat insertion %+.2f ps early and %+.2f ps late from the view's" $pin \
        [dict get $offsets $pin early] [dict get $offsets $pin late]]
      lappend pin_lines $line
      say $line
    }
  }
}

# Compare each group
# A figure that one side has and the other lacks fails, as does a different count of pins. Flat,
# the view is read only at the pins that the layout times, since the top ties some tile inputs
# and leaves some outputs of the last tile open; such groups are listed apart.
set report [open $out/${level}_$view_corner.rpt w]
puts $report "Views against routed timing of $level at $view_corner, in ps, tolerance $tolerance ps"
puts $report "Setup and hold are held to the routed figures with the derates, clock-to-output and insertion"
puts $report "to those without them; ocv is the derates' share of the routed figure, own the difference"
puts $report "with the view read at the load plus the pin's own capacitance."
if {$level eq "flat"} {
  puts $report "Flat figures behind a clock pin have the pin's offset taken out; the insertion is reported only."
}
set header [format "%-22s %-8s %-13s %5s %9s %9s %8s %8s %8s" group clock quantity pins routed view diff ocv own]
puts $report $header
say $header
set keys [lsort -unique [concat [dict keys $derated] [dict keys $viewed]]]
foreach key [lsort -dictionary -index 0 $keys] {
  lassign $key group clock quantity
  set held [expr {$quantity in {setup hold} ? "derated" : "nominal"}]
  set routed_pins [pins_of $held $key]
  set view_pins [pins_of viewed $key]
  if {$level eq "flat"} {
    set view_pins [lmap pin $view_pins { expr {$pin in $routed_pins ? $pin : [continue]} }]
  }
  set routed_value [figure $held $key $quantity]
  set view_value [expr {[llength $view_pins] ? [figure viewed $key $quantity $view_pins] : ""}]
  set pins [expr {[llength $routed_pins] == [llength $view_pins] ? [llength $routed_pins] : \
    "[llength $routed_pins]/[llength $view_pins]"}]
  if {$routed_value eq "" || $view_value eq ""} {
    set line [format "%-22s %-8s %-13s %5s %9s %9s" $group $clock $quantity $pins \
      [expr {$routed_value eq "" ? "none" : [format %.2f $routed_value]}] \
      [expr {$view_value eq "" ? "none" : [format %.2f $view_value]}]]
    lappend failures "$group $quantity on $clock: [expr {$routed_value eq "" ? "no routed path" : "no arc in the view"}]"
    puts $report $line
    say $line
    continue
  }
  set ocv [expr {[figure derated $key $quantity] - [figure nominal $key $quantity]}]
  set judged 1
  if {$level eq "flat"} {
    set pin [dict get $clock_pins [lindex [split $group /] 0] $clock]
    set early [dict get $offsets $pin early]
    set late [dict get $offsets $pin late]
    switch $quantity {
      setup { set routed_value [expr {$routed_value + $early}] }
      hold { set routed_value [expr {$routed_value - $late}] }
      c2q_late { set routed_value [expr {$routed_value - $late}] }
      c2q_early { set routed_value [expr {$routed_value - $early}] }
      default { set judged 0 }
    }
  }
  set difference [expr {$view_value - $routed_value}]
  set own [figure viewed_own $key $quantity $view_pins]
  if {$own ne ""} { set own [format %+.2f [expr {$own - $routed_value}]] }
  set line [format "%-22s %-8s %-13s %5s %9.2f %9.2f %+8.2f %+8.2f %8s" $group $clock $quantity $pins \
    $routed_value $view_value $difference $ocv $own]
  if {$judged && abs($difference) > $tolerance} {
    lappend failures [format "%s %s on %s: view %.2f ps, routed %.2f ps, %+.2f ps" $group $quantity $clock \
      $view_value $routed_value $difference]
  }
  if {[llength $routed_pins] != [llength $view_pins]} {
    lappend failures "$group $quantity on $clock: [llength $routed_pins] pins timed, [llength $view_pins] in the view"
  }
  puts $report $line
  say $line
}
if {[info exists pin_lines]} {
  puts $report ""
  foreach line $pin_lines { puts $report $line }
}
if {[dict size $untimed]} {
  set line "not timed in the layout, with arcs in the view: [join [lmap {group pins} $untimed { string cat "$group ($pins)" }] {, }]"
  puts $report $line
  say $line
}

# Show the bounds that the views cannot carry
# The figure is the requirement from the bound alone, with the constraints' derates.
if {[dict size $bounded]} { puts $report "" }
dict for {key values} $bounded {
  lassign $key port clock quantity bound
  set line [format "note: %s %s on %s is bounded by a %s delay of %g ps that counts no clock latency, %.2f ps from the bound" \
    $port $quantity $clock [expr {$quantity eq "setup" ? "max" : "min"}] $bound [worst $values $quantity]]
  puts $report $line
  say $line
}
close $report

# Give the verdict
set elapsed [expr {[clock seconds] - $started}]
if {[llength $failures]} {
  foreach failure $failures { say "miss: $failure" }
  say "FAIL $level at $view_corner, [llength $failures] misses over $tolerance ps, $elapsed s"
  exit 1
}
say "PASS $level at $view_corner, [llength $keys] figures within $tolerance ps, $elapsed s"
