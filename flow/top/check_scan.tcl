# Top scan chain check

source flow/common/setup.tcl
read_db $stage_in
puts "check_scan: $stage_in"
set block [ord::get_db_block]
source flow/top/scan.tcl
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "check_scan: FAIL $text"
}
set report [open $stage_out/scan_check.rpt w]
puts $report [format "%-6s %-9s %6s  %s" chain clock length path]

# Check the tile chains as the RTL joins them
# Chain i runs from scan_in[i] through chain i of each tile, west to east, to scan_out[i].
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_cell} continue
  $inst getName
}]]
set first [$block findInst [lindex $tiles 0]]
set tile_chains 0
while {[$first findITerm "scan_in\[$tile_chains\]"] ne "NULL"} { incr tile_chains }
if {!$tile_chains} { fault "the tiles have no scan_in pins" }
for {set chain 0} {$chain < $tile_chains} {incr chain} {
  set hops [list [list "scan_in\[$chain\]" [[$block findBTerm "scan_in\[$chain\]"] getNet]]]
  foreach tile $tiles {
    lappend hops [list $tile/scan_out\[$chain\] [[[$block findInst $tile] findITerm "scan_out\[$chain\]"] getNet]]
  }
  set wanted [concat [lmap tile $tiles { string cat $tile/scan_in\[$chain\] }] [list "scan_out\[$chain\]"]]
  set good 1
  foreach hop $hops next $wanted {
    lassign $hop from net
    set reached [expr {$net eq "NULL" ? {} : [lmap sink [scan_sinks $net] { lindex $sink 0 }]}]
    if {$reached ne [list $next]} {
      fault "chain $chain: $from reaches {$reached}, not $next"
      set good 0
    }
  }
  if {$good} { puts $report [format "%-6d %-9s %6s  %s" $chain - - "scan_in, [join $tiles {, }], scan_out"] }
}

# Walk the top's own chains from their inputs
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops $inst {} }
}
set sync_stages [find_synchronizers [dict keys $flops]]
set chain $scan_first_chain
foreach {clock count} $scan_clocks {
  for {set band 0} {$band < $count} {incr band} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set last ""
    set closed 0
    while {$net ne "NULL"} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        fault "chain $chain: [llength $sinks] scan pins after [expr {$last eq {} ? {the input} : [$last getName]}]"
        break
      }
      lassign [lindex $sinks 0] name object
      if {$name eq "scan_out\[$chain\]"} {
        set closed 1
        break
      }
      if {![string match */SI $name]} {
        fault "chain $chain: reaches $name"
        break
      }
      set inst [$object getInst]
      if {![dict exists $flops $inst] || [dict get $flops $inst] ne ""} {
        fault "chain $chain: [$inst getName] met twice"
        break
      }
      dict set flops $inst $chain
      set on [clock_port [[$inst findITerm CLK] getNet]]
      if {$on ne $clock} { fault "chain $chain: [$inst getName] on $on, not $clock" }
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {!$closed} { fault "chain $chain: does not reach scan_out\[$chain\]" }
    if {$last ne "" && [dict exists $sync_stages $last]} {
      fault "chain $chain: ends on the synchronizer's first stage [$last getName]"
    }
    puts $report [format "%-6d %-9s %6d  %s" $chain $clock $length \
      [expr {$last eq "" ? "-" : "scan_in, $length flops, [$last getName], scan_out"}]]
    puts "check_scan: chain $chain on $clock, $length flops"
    incr chain
  }
}

# Check that every flop of the top is in a chain
set loose [lmap {inst chain} $flops { expr {$chain eq "" ? [$inst getName] : [continue]} }]
if {[llength $loose]} { fault "[llength $loose] scan flops in no chain, such as [lindex $loose 0]" }
close $report

if {[llength $faults]} { error "check_scan: [llength $faults] faults" }
puts "check_scan: PASS, $tile_chains chains through [llength $tiles] tiles and [expr {$chain - $scan_first_chain}]\
  of the top's own, [dict size $flops] flops, [dict size $sync_stages] synchronizers"
