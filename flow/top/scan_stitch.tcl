# Top scan stitch

source flow/common/setup.tcl
open_stage SS $::env(FLOW_SDC)
puts "scan_stitch: $stage_in"
set block [ord::get_db_block]
set db [ord::get_db]
source flow/top/units.tcl
source flow/top/scan.tcl

# Place once for the order of the chains
# The placement stage starts again with the same areas, so the flops keep near these places.
set regions [keep_units [unit_areas]]
global_placement -timing_driven -density $place_density -random_seed $place_seed
free_units $regions

# Sort the scan flops by clock
foreach {clock count} $scan_clocks { set flops($clock) {} }
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set clock [expr {$net eq "NULL" ? "" : [clock_port $net]}]
  if {![info exists flops($clock)]} {
    lappend unclocked [$inst getName]
    continue
  }
  lappend flops($clock) $inst
}
if {[llength $unclocked]} {
  error "scan_stitch: [llength $unclocked] scan flops on no scan clock, such as [lindex $unclocked 0]"
}

# Find the synchronizers
# Their stages go into a chain together, first to last, so that no chain ends on a first stage.
set sync_stages [find_synchronizers [concat {*}[lmap {clock count} $scan_clocks { set flops($clock) }]]]
set stage_of {}
dict for {first stages} $sync_stages {
  foreach inst $stages { dict set stage_of $inst $first }
  puts "scan_stitch: synchronizer [file dirname [plain_name $first]], [llength $stages] stages kept in order"
}
set synchronizers [dict size $sync_stages]

# Group each clock's flops into items of one flop or one synchronizer, at the first flop's place
foreach {clock count} $scan_clocks {
  set items($clock) {}
  foreach inst $flops($clock) {
    if {[dict exists $stage_of $inst]} {
      if {[dict get $stage_of $inst] ne $inst} continue
      set members [dict get $sync_stages $inst]
    } else {
      set members [list $inst]
    }
    set box [$inst getBBox]
    lappend items($clock) [list [um [$box xCenter]] [um [$box yCenter]] $members]
  }
}

# Net of a port
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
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

# Cut a scan output off the tie cell that the RTL's constant became
proc free_output {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { incr used }
    }
    if {!$used} { odb::dbInst_destroy $inst }
  }
}

# Stitch each clock's flops in bands by x, one chain a band
# A chain runs west to east through columns that it climbs and descends in turn.
set chain $scan_first_chain
set report [open $stage_out/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s  %s" chain clock length "first ... last"]
foreach {clock count} $scan_clocks {
  set sorted [lsort -real -index 0 $items($clock)]
  set total [llength [concat {*}[lmap item $sorted { lindex $item 2 }]]]
  set taken 0
  for {set band 0} {$band < $count} {incr band} {
    set limit [expr {($band + 1) * $total / $count}]
    set columns [dict create]
    while {$taken < $limit && [llength $sorted]} {
      set item [lindex $sorted 0]
      set sorted [lrange $sorted 1 end]
      dict lappend columns [expr {int(floor([lindex $item 0] / $scan_strip_width))}] $item
      incr taken [llength [lindex $item 2]]
    }
    set order {}
    foreach column [lsort -integer [dict keys $columns]] {
      set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
      foreach item [lsort -real $direction -index 1 [dict get $columns $column]] {
        lappend order {*}[lindex $item 2]
      }
    }
    set previous [port_net scan_in\[$chain\]]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    set tail [lindex $order end]
    if {[dict exists $stage_of $tail] && [dict get $stage_of $tail] eq $tail} {
      error "scan_stitch: chain $chain ends on the first stage [$tail getName]"
    }
    set out [port_net scan_out\[$chain\]]
    free_output $out
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] scan_out_buffer_$chain]
    $buffer setLocation [[$tail getBBox] xMin] [[$tail getBBox] yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out
    set head [lindex $order 0]
    puts $report [format "%-6d %-9s %6d  %s ... %s" $chain $clock [llength $order] [$head getName] [$tail getName]]
    puts [format "scan_stitch: chain %d on %s, %d flops, x %.1f to %.1f um" $chain $clock [llength $order] \
      [um [[$head getBBox] xCenter]] [um [[$tail getBBox] xCenter]]]
    incr chain
  }
}
close $report
puts "scan_stitch: $synchronizers synchronizers, report in $stage_out/scan_chains.rpt"

global_connect
save_stage
