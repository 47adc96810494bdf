# North input tuning

# Names of the delay cells, and nets that lost one again
set ::north_index 0
set ::north_touched {}

# Buffers from a port to the one pin they lead to, and that pin
proc port_chain {port} {
  set chain {}
  set net [get_nets -of_objects [get_ports $port]]
  while {1} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {![llength $loads] && ![llength $chain]} {
      return [list {} {}]
    }
    if {[llength $loads] != 1} {
      error "north_tune: $port fans out to [llength $loads] pins"
    }
    set load [lindex $loads 0]
    set inst [get_cells -of_objects $load]
    if {![regexp {^(BUF|HB)} [get_property $inst ref_name]]} {
      return [list $chain $load]
    }
    lappend chain [get_full_name $inst]
    set net [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]
  }
}

# Cells and nets of every chain from the given ports
proc north_chains {ports} {
  set cells {}
  set nets {}
  foreach port [get_ports $ports] {
    lassign [port_chain [get_full_name $port]] chain pin
    lappend nets [get_nets -of_objects $port]
    foreach buffer $chain {
      lappend cells [get_cells $buffer]
      lappend nets [get_nets -of_objects [get_pins $buffer/Y]]
    }
  }
  list $cells $nets
}

# Lesser of the setup and hold slack at a pin beyond their margins, in ps
proc chain_score {pin setup_margin hold_margin} {
  set setup [expr {[get_property $pin slack_max] - $setup_margin}]
  set hold [expr {[get_property $pin slack_min] - $hold_margin}]
  list [expr {min($setup, $hold)}] $setup $hold
}

# Size each buffer in turn to the master that gives the best score
# The choices are a list of buffers, each with its masters.
proc size_buffers {choices pin setup_margin hold_margin} {
  set best [chain_score $pin $setup_margin $hold_margin]
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach {buffer masters} $choices {
      set kept [get_property [get_cells $buffer] ref_name]
      foreach master $masters {
        if {$master eq $kept} continue
        replace_cell $buffer $master
        set score [chain_score $pin $setup_margin $hold_margin]
        if {[lindex $score 0] > [lindex $best 0] + 0.1} {
          set best $score
          set kept $master
        }
      }
      replace_cell $buffer $kept
    }
  }
  return $best
}

# Masters that each buffer of a chain may take
# The port buffer keeps a drive of its own, so only the buffers after it may
# become delay cells.
proc chain_choices {chain masters delays} {
  set choices {}
  foreach buffer $chain {
    lappend choices $buffer [expr {[llength $choices] ? [concat $masters $delays] : $masters}]
  }
  return $choices
}

# Give every buffer and delay cell of a chain its twin in the given flavour, and
# return how many changed
proc chain_flavour {chain flavour} {
  set swapped 0
  foreach buffer $chain {
    set master [get_property [get_cells $buffer] ref_name]
    set twin [flavour_twin $master $flavour]
    if {$twin eq $master} {
      continue
    }
    replace_cell $buffer $twin
    incr swapped
  }
  return $swapped
}

# Tune one chain, and put delay cells ahead of its pin where hold stays short
proc tune_chain {chain pin masters delays setup_margin hold_margin} {
  set start [chain_score $pin $setup_margin $hold_margin]
  set best [size_buffers [chain_choices $chain $masters $delays] $pin $setup_margin $hold_margin]
  set added 0
  while {[lindex $best 2] < 0 && [lindex $best 1] > 0 && $added < 2} {
    while {[llength [get_cells -quiet north_delay_$::north_index]]} { incr ::north_index }
    set name north_delay_$::north_index
    set name [get_full_name [insert_buffer -buffer_cell [lindex $delays 0] \
      -load_pins [get_pins [get_full_name $pin]] -buffer_name $name -net_name ${name}_net]]
    lappend chain $name
    set score [size_buffers [chain_choices $chain $masters $delays] $pin $setup_margin $hold_margin]
    if {[lindex $score 0] <= [lindex $best 0] + 0.1} {
      remove_buffers [list $name]
      lappend ::north_touched [get_full_name [get_nets -of_objects [get_pins [get_full_name $pin]]]]
      set chain [lrange $chain 0 end-1]
      size_buffers [chain_choices $chain $masters $delays] $pin $setup_margin $hold_margin
      break
    }
    set best $score
    incr added
    incr ::north_added
  }
  list $start [chain_score $pin $setup_margin $hold_margin]
}

# Tune every chain from the given ports whose setup or hold misses its margin
# Each buffer between a port and its register is sized for the lesser of the
# two slacks, since hold repair sizes port buffers down and setup repair
# leaves them, and a delay cell goes in where sizing alone leaves hold short.
# Where a flavour is given, every chain first takes that flavour's cells.
proc tune_north_inputs {ports masters delays setup_margin hold_margin {flavour ""}} {
  set ::north_added 0
  set tuned 0
  set swapped 0
  set worst_before 1e9
  set worst_after 1e9
  foreach port [lsort -dictionary [lmap object [get_ports $ports] { get_full_name $object }]] {
    lassign [port_chain $port] chain pin
    if {$pin eq ""} continue
    if {$flavour ne ""} {
      incr swapped [chain_flavour $chain $flavour]
    }
    set score [chain_score $pin $setup_margin $hold_margin]
    set worst_before [expr {min($worst_before, [lindex $score 0])}]
    if {[lindex $score 0] >= 0 || ![llength $chain]} {
      set worst_after [expr {min($worst_after, [lindex $score 0])}]
      continue
    }
    lassign [tune_chain $chain $pin $masters $delays $setup_margin $hold_margin] before after
    incr tuned
    set worst_after [expr {min($worst_after, [lindex $after 0])}]
    lassign [port_chain $port] chain
    puts [format "north_tune: %s setup %+.1f hold %+.1f to setup %+.1f hold %+.1f (%s)" $port \
      [lindex $before 1] [lindex $before 2] [lindex $after 1] [lindex $after 2] \
      [join [lmap buffer $chain { get_property [get_cells $buffer] ref_name }] " "]]
  }
  puts [format "north_tune: %d cells given their %s twins, %d chains tuned, %d delay cells added,\
    worst score %+.1f ps before and %+.1f ps after" \
    $swapped $flavour $tuned $::north_added $worst_before $worst_after]
}
