# hvx_tile functional ECO on the signed-off tile

source flow/common/setup.tcl
source flow/common/eco.tcl
source flow/common/eco_patch.tcl
source flow/common/north_tune.tcl
source flow/hvx_tile_eco.cfg.tcl

# Open the signed-off tile at SS and FF
open_corners $stage_in
puts "eco: starting from $stage_in"
set reports $stage_out/reports
file mkdir $reports

# Take the router's own options from the tools' hook, where there is one
set eco_setup_options {}
set eco_hold_options {}
set eco_function_opt_config {}
set eco_function_setup_options {}
foreach hook {FLOW_HOOK ECO_HOOK} {
  if {[info exists ::env($hook)] && $::env($hook) ne ""} {
    source $::env($hook)
  }
}
if {[llength $eco_function_opt_config]} {
  set_opt_config {*}$eco_function_opt_config
}

# End an incremental route, route in detail, and fill
# The nets to route were unrouted before; a violation that the router leaves stops the stage.
proc route_and_fill {reports tag} {
  global_route -end_incremental -congestion_report_file $reports/congestion_$tag.rpt
  detailed_route -output_drc $reports/drc_$tag.rpt -verbose 1
  if {[file size $reports/drc_$tag.rpt] > 0} {
    error "the router left violations, listed in $reports/drc_$tag.rpt"
  }
  filler_placement $::filler_cells
  global_connect
  check_placement -verbose
}

# Time the signed-off wires
time_routes $reports/start.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note every cell, its master and its place
remove_fillers
set before [cell_masters]
set places [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# Bring in the new cones and take the changed registers onto them
eco_index_registers
source $::env(ECO_PATCH)
puts "eco: [llength $::eco_cells] cells added, [llength $::eco_loads] register inputs moved"

# Remove the gates left without loads
lassign [eco_sweep] removed unloaded
puts "eco: [llength $removed] cells removed, [llength $unloaded] nets lost a load"

# Place the new cells in free sites near their cones
eco_seed_places $eco_seed_rounds
set changed [place_changed $before]
puts "eco: [llength $changed] cells placed"

# Keep the repairs off the north input chains and their registers
# The chains' windows were tuned with the top's clocks, and the top was built
# with them, so the repairs' setup margin must not size them again. In a trial
# that held only the buffers, an R0 register sized up took 8 ps from its chain.
lassign [north_chains act_in*] chain_cells chain_nets
set held_cells [concat $chain_cells [get_cells u_in/act_r0*]]
set_dont_touch $held_cells
set_dont_touch $chain_nets

# Size and buffer the new cones on placement estimates
# Synthesis sized them for its own estimate of the wires, which the free sites
# left to the cones outrun. The new nets have no parasitics yet and are timed
# by estimates; the rest keeps its extracted wires.
report_worst_slack -max -digits 1
repair_design
repair_timing -setup -setup_margin $eco_place_setup_margin -skip_pin_swap -skip_gate_cloning \
  {*}$eco_function_setup_options
repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set changed [place_changed $before]
puts "eco: [llength $changed] cells placed after the repair"

# Route the new nets
# Nets that only lost a load are routed again too, so that no wire is left
# hanging where a removed gate stood.
# The changed registers keep their other wires: their D nets are new cells' nets,
# and their clock and scan nets stay as routed.
set ::north_touched $unloaded
set nets [unroute_nets $changed]
puts "eco: $nets nets to route again"
route_and_fill $reports patch

# Repair timing on the new routes, as the tile's timing ECO does
for {set round 1} {$round <= $eco_route_rounds} {incr round} {
  puts "eco: repair round $round"
  time_routes $reports/round$round.spef
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/setup_paths_round$round.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/hold_paths_round$round.rpt

  remove_fillers
  set round_before [cell_masters]
  global_route -start_incremental

  # Size the north input chains into their window again
  # The incremental routes also take the wires of nets near the new cells,
  # and in a trial a chain's net so lost 7 ps, which its sizing can win back
  # as in the tile's timing ECO.
  unset_dont_touch $held_cells
  unset_dont_touch $chain_nets
  tune_north_inputs act_in* $north_buffers $north_delay_cells $north_setup_margin $north_hold_margin \
    $north_flavour
  lassign [north_chains act_in*] chain_cells chain_nets
  set held_cells [concat $chain_cells [get_cells u_in/act_r0*]]
  set_dont_touch $held_cells
  set_dont_touch $chain_nets

  repair_timing -setup -setup_margin $eco_route_setup_margin -skip_pin_swap -skip_gate_cloning \
    {*}$eco_function_setup_options
  repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
  set round_changed [place_changed $round_before]
  puts "eco: [llength $round_changed] cells new or resized"
  set nets [unroute_nets $round_changed]
  puts "eco: $nets nets to route again"
  route_and_fill $reports round$round
}

unset_dont_touch $held_cells
unset_dont_touch $chain_nets
save_stage

# List what the ECO removed, added and moved
# Fillers are left out, since they are taken out and put back.
set block [ord::get_db_block]
set now [dict create]
foreach inst [$block getInsts] {
  dict set now [$inst getName] [$inst getLocation]
}
# Taps are left out as well: they are physical cells alone, which sign-off's
# placement check does not compare, and the log counts those that moved.
set channel [open $stage_out/cells.txt w]
set taps_moved 0
dict for {name place} $places {
  if {![dict exists $now $name]} {
    puts $channel "removed $name"
  } elseif {[dict get $now $name] ne $place} {
    if {[string match TAP_* $name]} {
      incr taps_moved
    } else {
      puts $channel "moved $name"
    }
  }
}
puts "eco: $taps_moved taps moved, not listed"
dict for {name place} $now {
  if {![dict exists $places $name] && ![string match FILLER_* $name]} {
    puts $channel "added $name"
  }
}
close $channel

# Extract the wires and report timing on them
time_routes $stage_out/$design.spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay max -scenes SS -to [get_pins -quiet g_slot*.u_alu/y_q*/D] -group_path_count 4 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/y_paths.rpt
foreach corner $repair_corners {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/hold_paths_$corner.rpt
}
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/limits.rpt
report_design_area
