# Metal-only ECO steps

# The edit files in eco/metal call these procedures. Every change is a change of
# connection: a spare gate's inputs leave its tie net for nets of the design, its
# output drives a new net, and a register input moves onto that net. No cell is
# created, removed, moved or resized.
set ::metal_used {}
set ::metal_touched [dict create]

proc metal_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no cell $name"
  }
  return $inst
}

proc metal_iterm {name pin} {
  set iterm [[metal_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: $name has no pin $pin"
  }
  return $iterm
}

# Net on a cell's pin
proc metal_net {name pin} {
  set net [[metal_iterm $name $pin] getNet]
  if {$net eq "NULL"} {
    error "metal: $name/$pin is on no net"
  }
  return $net
}

proc metal_touch {net} {
  dict set ::metal_touched [$net getName] $net
}

# Join a pin to a net, with the hold on touching both lifted meanwhile
proc metal_connect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set held_old [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held_old
    metal_touch $old
  }
  set held_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held_net
  $inst setDoNotTouch $held_inst
  metal_touch $net
}

# Use a spare gate of the given master: its inputs take the given nets, and its
# output drives a new net of the given name, which is returned
proc metal_gate {spare master inputs output} {
  set inst [metal_inst $spare]
  if {![string match spare_* $spare] || [[$inst getMaster] getName] ne $master} {
    error "metal: $spare is not a spare $master"
  }
  if {$spare in $::metal_used} {
    error "metal: $spare is used twice"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      error "metal: $spare already drives [[$iterm getNet] getName]"
    }
  }
  dict for {pin net} $inputs {
    metal_connect [metal_iterm $spare $pin] $net
  }
  set out [odb::dbNet_create [ord::get_db_block] $output]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      metal_connect $iterm $out
    }
  }
  lappend ::metal_used $spare
  lassign [$inst getLocation] x y
  puts [format "metal: %s (%s at %.2f, %.2f um) drives %s" $spare $master [um $x] [um $y] $output]
  return $out
}

# Move a register's input onto a net
proc metal_load {name pin net} {
  set old [metal_net $name $pin]
  metal_connect [metal_iterm $name $pin] $net
  puts "metal: $name/$pin moved from [$old getName] to [$net getName]"
}

# Take the wires off every net that an edit touched, so that the incremental route takes them again
proc metal_unroute {} {
  foreach net [dict values $::metal_touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $::metal_touched]
}

# Master, place and orientation of every cell, by name
proc metal_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Fail unless every cell kept its master, place and orientation
proc metal_check_cells {before} {
  set now [metal_cells]
  set changed 0
  dict for {name state} $now {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      puts "metal: $name changed"
      incr changed
    }
  }
  if {$changed || [dict size $before] != [dict size $now]} {
    error "metal: $changed cells changed, [dict size $now] cells against [dict size $before]"
  }
  puts "metal: all [dict size $now] cells kept their masters and places"
}

# Report the paths through the used spares, setup at SS and hold at FF, and print the worst,
# and the routed length of every net that an edit touched
proc metal_report_spares {reports} {
  foreach name [lsort [dict keys $::metal_touched]] {
    set wire [[dict get $::metal_touched $name] getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [um [$wire getLength]]}]
    puts [format "metal: net %s routed %.1f um" $name $length]
  }
  foreach name $::metal_used {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
      report_checks -through $pin -path_delay max -scenes SS -format full -fields {cap slew} -digits 1 \
        >> $reports/spare_setup.rpt
      report_checks -through $pin -path_delay min -scenes FF -format full -digits 1 >> $reports/spare_hold.rpt
    }
  }
  foreach kind {setup hold} {
    set channel [open $reports/spare_$kind.rpt]
    set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack} [read $channel]]
    close $channel
    set worst 1e9
    foreach {- slack} $slacks {
      set worst [expr {min($worst, $slack)}]
    }
    puts [format "metal: worst %s slack through the spares %.1f ps" $kind $worst]
  }
}

# Setup and hold slack of every register input and output port, by name
proc metal_endpoint_slacks {} {
  set slacks [dict create]
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    dict set slacks [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $slacks
}

# List the endpoints whose setup or hold slack fell by more than the given ps, worst first
# Returns the count. An endpoint that is not timed before or after is left out.
proc metal_compare_slacks {before after limit} {
  set losses {}
  dict for {name now} $after {
    if {![dict exists $before $name]} {
      continue
    }
    foreach kind {setup hold} old [dict get $before $name] new $now {
      if {![string is double -strict $old] || ![string is double -strict $new] ||
          abs($old) > 1e20 || abs($new) > 1e20} {
        continue
      }
      if {$old - $new > $limit} {
        lappend losses [list [expr {$old - $new}] $kind $name $old $new]
      }
    }
  }
  foreach loss [lrange [lsort -real -decreasing -index 0 $losses] 0 19] {
    lassign $loss drop kind name old new
    puts [format "metal: %s slack of %s fell %.2f ps, from %.1f to %.1f ps" $kind $name $drop $old $new]
  }
  puts "metal: [llength $losses] endpoint slacks fell by more than $limit ps"
  return [llength $losses]
}
