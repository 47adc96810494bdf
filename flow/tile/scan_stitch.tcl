# hvx_tile scan stitch

source flow/common/setup.tcl
open_stage SS $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# Place once for timing and routes. The chains follow this placement, and
# the placement stage goes on from it.
global_placement -timing_driven -routability_driven -density $place_density \
  -random_seed $place_seed

# Clock port behind a net, through buffers, inverters and clock gates
proc clock_port {net} {
  if {[llength [$net getBTerms]] > 0} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set pin [$inst findITerm $input]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      return [clock_port [$pin getNet]]
    }
  }
  return ""
}

# Sort the scan flops by clock
foreach {clock count} $scan_clocks {
  set flops($clock) {}
}
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
  if {![info exists flops($clock)]} {
    lappend unclocked [$inst getName]
    continue
  }
  set box [$inst getBBox]
  lappend flops($clock) [list [um [$box xCenter]] [um [$box yCenter]] $inst]
}
if {$unclocked ne {}} {
  error "[llength $unclocked] scan flops on no scan clock, such as [lindex $unclocked 0]"
}

# Net of a port, made if synthesis left it without one
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# Output net of a flop, made if nothing reads it
proc output_net {inst} {
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]__scan]
    $pin connect $net
  }
  return [$pin getNet]
}

# Remove a cell and the cells before it once nothing reads them
proc remove_unread {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set drivers [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
    }]
    foreach driver $drivers {
      remove_unread $driver
    }
  }
}

# Cut a scan output off the constant that the RTL drives
proc free_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      remove_unread $inst
    }
  }
}

# Stitch each clock's flops in bands by y, one chain to a band. A chain runs
# west to east through strips that it climbs and descends in turn, so its
# hops stay short.
set chain 0
set report [open $stage_out/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s  %s" chain clock length "first ... last"]
foreach {clock count} $scan_clocks {
  set sorted [lsort -real -index 1 $flops($clock)]
  set total [llength $sorted]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set strips [dict create]
    foreach flop [lrange $sorted $first $last] {
      dict lappend strips [expr {int([lindex $flop 0] / $scan_strip_width)}] $flop
    }
    set order {}
    foreach strip [lsort -integer [dict keys $strips]] {
      set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
      foreach flop [lsort -real $direction -index 1 [dict get $strips $strip]] {
        lappend order [lindex $flop 2]
      }
    }
    set previous [port_net scan_in\[$chain\]]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    set out [port_net scan_out\[$chain\]]
    free_output $out
    set tail [lindex $order end]
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] scan_out_buffer_$chain]
    $buffer setLocation [[$tail getBBox] xMin] [[$tail getBBox] yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out
    puts $report [format "%-6d %-9s %6d  %s ... %s" $chain $clock [llength $order] \
      [[lindex $order 0] getName] [$tail getName]]
    puts "chain $chain on $clock: [llength $order] flops"
    incr chain
  }
}
close $report

global_connect

save_stage
