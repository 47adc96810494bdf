# Clock arrival at the port registers

set level $::env(SKEW_LEVEL)
set out $::env(SKEW_OUT)
set limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 20}]
set corners {SS FF}
set tiles 8
set failures {}
file mkdir $out
set started [clock seconds]

proc say {text} { puts "port_skew: $text" }

# Check the inputs
if {$level ni {hvx_tile bolson_hvx flat}} { error "SKEW_LEVEL must be hvx_tile, bolson_hvx or flat" }
if {![string is double -strict $limit]} { error "SKEW_LIMIT must be a number of ps" }
set module [expr {$level eq "hvx_tile" ? "hvx_tile" : "bolson_hvx"}]
set sdc constraints/${module}_func.sdc
set inputs [list $sdc]
if {$level ne "bolson_hvx"} {
  set tile_netlist $::env(SKEW_TILE_NETLIST)
  lappend inputs $tile_netlist
  foreach corner $corners {
    set tile_spef($corner) $::env(SKEW_TILE_SPEF_$corner)
    lappend inputs $tile_spef($corner)
  }
}
if {$level ne "hvx_tile"} {
  set top_netlist $::env(SKEW_TOP_NETLIST)
  lappend inputs $top_netlist
  foreach corner $corners {
    set top_spef($corner) $::env(SKEW_TOP_SPEF_$corner)
    lappend inputs $top_spef($corner)
  }
}
if {$level eq "bolson_hvx"} {
  set ::env(TILE_VIEWS) $::env(SKEW_TILE_VIEWS)
  foreach corner $corners { lappend inputs $::env(TILE_VIEWS)/hvx_tile_$corner.lib }
}
foreach file $inputs {
  if {![file readable $file]} { error "missing input $file" }
}

# Read the cell libraries, with the tile's timing views at the top alone
source [expr {$level eq "bolson_hvx" ? "flow/bolson_hvx.cfg.tcl" : "flow/hvx_tile.cfg.tcl"}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $lib_files($corner) {
    read_liberty -corner $corner $lib
  }
}

# Link the level
if {$level ne "bolson_hvx"} { read_verilog $tile_netlist }
if {$level ne "hvx_tile"} { read_verilog $top_netlist }
link_design $module
say "linked $module for $level"

# Read the parasitics of each corner
foreach corner $corners {
  if {$level ne "hvx_tile"} { read_spef -corner $corner $top_spef($corner) }
  if {$level eq "hvx_tile"} { read_spef -corner $corner $tile_spef($corner) }
  if {$level eq "flat"} {
    for {set k 0} {$k < $tiles} {incr k} {
      read_spef -corner $corner -path u_tile$k $tile_spef($corner)
    }
  }
  say "read the parasitics at $corner"
}

# Read the functional constraints behind the built trees
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
say "read $sdc, clocks propagated"

# Measure every register's clock arrival
# A register's arrival is midway between its early and late edge, as the port budgets take it.
# Clock gates and the tile's timing view are no registers of the tree and are left out.
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![regexp {^(ICG|hvx_tile$)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend registers $pin
  }
}
foreach pin $registers {
  set name [get_full_name $pin]
  set measured($name) 1
  foreach corner $corners {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach {- clock early late} [regexp -all -inline {\((\w+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
      set arrival($corner,$clock,$name) [expr {($early + $late) / 2.0}]
    }
  }
}
say "[llength $registers] registers measured at [join $corners { and }]"
if {![llength $registers]} { error "no registers in $module" }

# Arrivals of some register clock pins at a corner and clock, with the pins that have none left out
proc arrivals {pins corner clock} {
  set found {}
  foreach pin $pins {
    set key $corner,$clock,[get_full_name $pin]
    if {[info exists ::arrival($key)]} { lappend found $::arrival($key) }
  }
  return $found
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Mean arrival of every register, by corner and clock
set clocks {clk ring_clk}
foreach corner $corners {
  foreach clock $clocks {
    set values [arrivals $registers $corner $clock]
    if {![llength $values]} { error "no register of $clock at $corner" }
    set all_mean($corner,$clock) [mean $values]
  }
}

# Register clock pins behind input ports and ahead of output ports
proc port_registers {inputs outputs} {
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat]
  }
  set pins {}
  foreach pin [get_pins -quiet -of_objects $cells -filter "is_register_clock == true"] {
    if {[info exists ::measured([get_full_name $pin])]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}

# Port groups of the level
# scan_en and test_mode are left out, because they reach every flop. At the top alone the north
# ports reach only the tiles' pins, so they have no registers there.
if {$level eq "hvx_tile"} {
  set groups {
    "west in"      {hv_in_*}                 {}
    "east out"     {}                        {hv_out_*}
    "north act in" {act_in*}                 {}
    "north flags"  {}                        {flag_out*}
    "ring"         {ring_in_*}               {ring_out_*}
    "resets"       {rst_n ring_rst_n}        {}
    "scan"         {scan_in*}                {scan_out*}
  }
} else {
  set groups {
    "west in"      {hv_in_valid hv_in_data* hv_in_parity*} {hv_in_hold}
    "east out"     {}                        {hv_out_*}
    "ring host"    {ring_req_*}              {ring_req_ready ring_rsp_*}
    "resets"       {rst_n ring_rst_n}        {}
    "scan"         {scan_in*}                {scan_out*}
  }
  if {$level eq "flat"} {
    lappend groups "north act in" {act_t*} {} "north flags" {} {flag_t*}
  }
}

# Tabulate each group against the mean of every register
set table [open $out/port_skew_$level.rpt w]
puts $table "Clock arrival at the port registers of $level, functional mode, in ps"
puts $table [format "%-13s %-8s %-3s %6s %8s %8s %8s %8s %9s" group clock at count min max mean all_mean mean_off]
foreach {group inputs outputs} $groups {
  set input_ports [get_ports -quiet $inputs]
  set output_ports [get_ports -quiet $outputs]
  set pins [port_registers $input_ports $output_ports]
  if {![llength $pins]} {
    lappend failures "no registers on the $group ports"
    continue
  }
  foreach clock $clocks {
    foreach corner $corners {
      set values [arrivals $pins $corner $clock]
      if {![llength $values]} continue
      set row [format "%-13s %-8s %-3s %6d %8.1f %8.1f %8.1f %8.1f %+9.1f" $group $clock $corner [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] $all_mean($corner,$clock) \
        [expr {[mean $values] - $all_mean($corner,$clock)}]]
      puts $table $row
      say $row
    }
  }
}

# Hold each tile's registers to the top's own in the flat layout
# The top's tree reaches each tile pin early by the tile's insertion delay, so that both levels'
# registers share one mean arrival. Only the flat layout shows the tiles' registers.
if {$level eq "flat"} {
  set top_pins {}
  foreach pin $registers {
    if {[regexp {^u_tile([0-9]+)/} [get_full_name $pin] -> k]} {
      dict lappend tile_pins $k $pin
    } else {
      lappend top_pins $pin
    }
  }
  puts $table ""
  puts $table [format "%-8s %-8s %-3s %6s %8s %8s %8s %9s" tile clock at count min max mean top_off]
  foreach clock $clocks {
    foreach corner $corners {
      set top_mean [mean [arrivals $top_pins $corner $clock]]
      say [format "%s at %s: top's own registers %.1f ps, every register %.1f ps" $clock $corner $top_mean \
        $all_mean($corner,$clock)]
      dict for {k pins} $tile_pins {
        set values [arrivals $pins $corner $clock]
        set offset [expr {[mean $values] - $top_mean}]
        set row [format "%-8s %-8s %-3s %6d %8.1f %8.1f %8.1f %+9.1f" u_tile$k $clock $corner [llength $values] \
          [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] $offset]
        puts $table $row
        say $row
        if {abs($offset) > $limit} {
          lappend failures [format "u_tile%d %s at %s: %+.1f ps from the top's registers, limit %s ps" \
            $k $clock $corner $offset $limit]
        }
      }
    }
  }

  # Compare the launch and capture registers of each hop between tiles
  # A later capture than launch eats into the hold margin of the hop.
  puts $table ""
  puts $table [format "%-12s %-3s %9s %9s %9s" hop at launch capture skew]
  for {set k 0} {$k < $tiles - 1} {incr k} {
    set next [expr {$k + 1}]
    set launch [port_registers {} [get_pins u_tile$k/hv_out_*]]
    set capture [port_registers [get_pins u_tile$next/hv_in_*] {}]
    if {![llength $launch] || ![llength $capture]} {
      lappend failures "no port registers between u_tile$k and u_tile$next"
      continue
    }
    foreach corner $corners {
      set early [mean [arrivals $launch $corner clk]]
      set late [mean [arrivals $capture $corner clk]]
      set row [format "%-12s %-3s %9.1f %9.1f %+9.1f" "tile $k to $next" $corner $early $late [expr {$late - $early}]]
      puts $table $row
      say $row
    }
  }
}
close $table

# Give the verdict
set elapsed [expr {[clock seconds] - $started}]
if {[llength $failures]} {
  foreach failure $failures { say "miss: $failure" }
  say "FAIL for $level, [llength $failures] misses, $elapsed s"
  exit 1
}
if {$level eq "flat"} {
  say "PASS for flat, every tile within $limit ps of the top's registers, $elapsed s"
} else {
  say "PASS for $level, $elapsed s"
}
