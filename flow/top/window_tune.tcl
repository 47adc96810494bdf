# Tile window tuning on a routed top

# Report slack and how far each tile's window moved
proc report_windows {label} {
  with_output_to_variable text { report_worst_slack -max -digits 1 }
  regexp {(-?[0-9.]+)} $text - setup
  with_output_to_variable text { report_worst_slack -min -digits 1 }
  regexp {(-?[0-9.]+)} $text - hold
  set worst {}
  foreach corner $::repair_corners {
    lappend worst [format "%s %+.1f ps" $corner \
      [report_tile_balance $corner $::tile_views $::reports/balance_${corner}_$label.rpt]]
  }
  puts [format "eco: %s: worst setup slack %.1f ps, worst hold slack %.1f ps, tile registers against the top's: %s" \
    $label $setup $hold [join $worst {, }]]
}

# Tune the tile windows again on the new views
# The rounds are those of the top's timing ECO: each sizes the cells that clock only a tile's
# pin for the best lesser of setup and hold at the tile's pins, and reroutes the resized cells'
# nets. A round that changes no cell ends the tuning. Fill is only taken out once a cell
# changes, so that a top whose windows still hold keeps its signed-off layout. Returns whether
# the fill was taken out, which it already was if the caller says so.
proc tune_windows {refill} {
  lassign [split $::signal_layers -] bottom top
  set ::north_touched {}
  for {set round 1} {$round <= $::window_rounds} {incr round} {
    time_routes $::stage_out/routes.spef $::repair_corners
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    report_windows window$round
    set before [cell_masters]
    tune_tile_windows clk $::balance_buffers {*}$::tile_window_margins $::tile_pin_max_slew
    set swapped [llength [lmap {name master} [cell_masters] {
      if {[dict get $before $name] eq $master} continue
      set name
    }]]
    puts "eco: window round $round, $swapped cells changed"
    if {!$swapped} break
    if {!$refill} {
      remove_fillers
      set refill 1
    }
    global_route -start_incremental
    set changed [place_changed $before 1]
    set nets [unroute_nets $changed]
    puts "eco: window round $round, [llength $changed] cells moved or resized, $nets nets to route again"
    global_route -end_incremental -congestion_report_file $::reports/congestion.rpt
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::reports/drc.rpt -verbose 1
    if {[file size $::reports/drc.rpt] > 0} {
      error "the router left violations, listed in $::reports/drc.rpt"
    }
  }
  return $refill
}
