# Tile clock balance

# Read a table of a Liberty timing group at one index, between its points
proc liberty_table {text template values at} {
  if {$template eq "scalar"} { return [lindex [split $values ,] 0] }
  set start [string first "lu_table_template($template)" $text]
  if {$start < 0 || ![regexp -start $start {index_1\("([^"]*)"\)} $text - index]} {
    error "clock_balance: no template $template"
  }
  set xs [split [string map {" " ""} $index] ,]
  set ys [split [string map {" " ""} $values] ,]
  set last [expr {[llength $xs] - 1}]
  for {set i 0} {$i < $last - 1 && $at > [lindex $xs $i+1]} {incr i} {}
  lassign [lrange $xs $i $i+1] x0 x1
  lassign [lrange $ys $i $i+1] y0 y1
  expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

# Insertion delay of a tile's clock pin by its view, at a rising edge of the given slew
# It is the middle of the earliest and the latest register, as the port budgets count from the
# mean arrival of the registers.
proc tile_insertion {lib pin slew} {
  if {![info exists ::liberty_text($lib)]} {
    set in [open $lib]
    set ::liberty_text($lib) [read $in]
    close $in
  }
  set text $::liberty_text($lib)
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { error "clock_balance: no pin $pin in $lib" }
  set end [string first "pin(" $text [expr {$start + 5}]]
  set group [string range $text $start $end]
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $group]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $group - template values]} {
      error "clock_balance: no $kind on $pin in $lib"
    }
    lappend delays [liberty_table $text $template $values $slew]
  }
  expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}
}

# Early and late arrival of a rising clock edge at a pin
proc clock_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "clock_balance: no arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

# Offset of one tile's registers from a mean, at a clock pin of the tile
# A tile's registers are clocked at its pin's arrival plus its insertion delay. The row gives pin
# arrival, slew, insertion delay and offset.
proc tile_pin_offset {pin clock corner mean views} {
  lassign [clock_arrival $pin $clock $corner] early late
  set slew [get_property $pin slew_max]
  set insertion [tile_insertion $views/${::tile_cell}_$corner.lib $clock $slew]
  set arrival [expr {($early + $late) / 2.0}]
  list $arrival $slew $insertion [expr {$arrival + $insertion - $mean}]
}

proc tile_names {} {
  lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::tile_cell"] { get_full_name $cell }]
}

# Offsets of every tile from the mean of the top's registers, by clock and tile
proc tile_offsets {corner views} {
  set offsets {}
  foreach clock {clk ring_clk} {
    set mean [mean_clock_arrival $clock $corner]
    dict set offsets $clock mean $mean
    foreach inst [tile_names] {
      dict set offsets $clock $inst [tile_pin_offset [get_pins $inst/$clock] $clock $corner $mean $views]
    }
  }
  return $offsets
}

# Misses of a tile pin's offsets from their aims at each corner, and the largest of them
proc aim_misses {pin clock corners means aims views} {
  set worst 0.0
  set misses {}
  foreach corner $corners {
    set miss [expr {[lindex [tile_pin_offset $pin $clock $corner [dict get $means $corner $clock] $views] 3] -
                    [dict get $aims $corner $clock]}]
    lappend misses $miss
    set worst [expr {max($worst, abs($miss))}]
  }
  list $worst $misses
}

# Size the buffer that drives each tile clock pin for the offsets aimed at, by corner and clock
# Each pin first gets a buffer of its own if its driver has other loads, and the wires are then
# timed again by the given command. Of the given cells, the one whose worse corner lies nearest
# its aim is kept. The top's registers do not move. The pins that stay early at both corners by
# more than the given margin, even behind the slowest cell, are returned. Both clocks are tuned
# unless a list is given.
proc tune_tile_pins {corners views cells aims estimate margin {clocks {clk ring_clk}}} {
  foreach corner $corners {
    foreach clock $clocks { dict set means $corner $clock [mean_clock_arrival $clock $corner] }
  }
  set early {}
  foreach clock $clocks {
    foreach inst [tile_names] {
      set pin [get_pins $inst/$clock]
      set net [get_nets -of_objects $pin]
      set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
      if {[llength [get_pins -of_objects $net -filter "direction == input"]] > 1 ||
          ![string match BUF* [get_property [$driver instance] ref_name]]} {
        set name [string map {/ _} $inst/$clock]_driver
        set driver [get_pins [get_full_name [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin \
          -buffer_name $name -net_name $name]]/Y]
        {*}$estimate
      }
      set buffer [get_full_name [$driver instance]]
      set best ""
      foreach cell $cells {
        replace_cell $buffer $cell
        lassign [aim_misses $pin $clock $corners $means $aims $views] worst misses
        if {$best eq "" || $worst < [lindex $best 1]} { set best [list $cell $worst $misses] }
      }
      lassign $best cell worst misses
      replace_cell $buffer $cell
      puts [format "clock_balance: %s/%s driven by %s (%s), %s ps off the aims" $inst $clock $buffer $cell \
        [join [lmap miss $misses { format %+.1f $miss }] { and }]]
      if {$cell eq [lindex $cells 0] && [tcl::mathfunc::max {*}$misses] < -$margin} { lappend early $pin }
    }
  }
  return $early
}

# Clock buffers that clock only the given tile pin, nearest the pin first, at most four
proc private_clock_cells {pin} {
  set cells {}
  set net [get_nets -of_objects $pin]
  while {[llength $cells] < 4} {
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} break
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq "" || ![string match BUF* [get_property [$driver instance] ref_name]]} break
    set cell [get_full_name [$driver instance]]
    lappend cells $cell
    set net [get_nets -of_objects [get_pins $cell/A]]
  }
  return $cells
}

# Give the cells that clock only one tile pin the flavour, L or SL, that brings the tile nearest
# its aims at every corner
# A twin keeps the cell's footprint and pins, so this serves on routed wires: an LVT cell is 5 to
# 8 ps slower than its SLVT twin at SS and 2 to 3 ps at FF.
proc tune_tile_flavours {corners views aims {clocks {clk ring_clk}}} {
  foreach corner $corners {
    foreach clock $clocks { dict set means $corner $clock [mean_clock_arrival $clock $corner] }
  }
  foreach clock $clocks {
    foreach inst [tile_names] {
      set pin [get_pins $inst/$clock]
      set cells [private_clock_cells $pin]
      set masters [lmap cell $cells { get_property [get_cells $cell] ref_name }]
      set best ""
      for {set choice 0} {$choice < (1 << [llength $cells])} {incr choice} {
        set flavours {}
        for {set bit 0} {$bit < [llength $cells]} {incr bit} {
          lappend flavours [expr {($choice >> $bit) & 1 ? "L" : "SL"}]
        }
        foreach cell $cells master $masters flavour $flavours { replace_cell $cell [flavour_twin $master $flavour] }
        lassign [aim_misses $pin $clock $corners $means $aims $views] worst misses
        if {$best eq "" || $worst < [lindex $best 1] - 0.1} { set best [list $flavours $worst $misses] }
      }
      lassign $best flavours worst misses
      foreach cell $cells master $masters flavour $flavours { replace_cell $cell [flavour_twin $master $flavour] }
      puts [format "clock_balance: %s/%s flavours %s, %s ps off the aims" $inst $clock [join $flavours ,] \
        [join [lmap miss $misses { format %+.1f $miss }] { and }]]
    }
  }
}

# Put a further buffer ahead of each of the given tile clock pins
proc delay_tile_pins {pins cell} {
  foreach pin $pins {
    set name [string map {/ _} [get_full_name $pin]]_delay
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name $name
    puts "clock_balance: [get_full_name $pin] delayed by a further $cell"
  }
}

# Tune the tile clock pins, with further buffers where the slowest cell is not enough
proc balance_tile_pins {corners views cells aims estimate margin rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set early [tune_tile_pins $corners $views $cells $aims $estimate $margin]
    if {![llength $early]} break
    delay_tile_pins $early [lindex $cells 0]
    {*}$estimate
  }
}

# Report the offsets at one corner and return the worst
proc report_tile_balance {corner views out} {
  set worst 0.0
  set lines {}
  dict for {clock rows} [tile_offsets $corner $views] {
    lappend lines [format "%s at %s: mean arrival at the top's registers %.1f ps" $clock $corner [dict get $rows mean]]
    dict for {inst row} $rows {
      if {$inst eq "mean"} continue
      lassign $row arrival slew insertion offset
      if {abs($offset) > abs($worst)} { set worst $offset }
      lappend lines [format "  %-8s pin %6.1f ps, slew %5.1f ps, insertion %6.1f ps, registers %6.1f ps, offset %+6.1f ps" \
        $inst $arrival $slew $insertion [expr {$arrival + $insertion}] $offset]
    }
  }
  lappend lines [format "worst offset at %s: %+.1f ps" $corner $worst]
  set channel [open $out w]
  puts $channel [join $lines "\n"]
  close $channel
  foreach line $lines { puts "clock_balance: $line" }
  return $worst
}

# Worst setup and hold slack, in ps, at the data pins of one tile
# The pins are the tile's own, so every path into or out of the tile counts: the north inputs and
# flags, the hops to the next tiles, the ring and the scan chains. Unconstrained pins are left out.
proc tile_window {pins} {
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {[string is double -strict $max] && abs($max) < 1e6} { set setup [expr {min($setup, $max)}] }
    if {[string is double -strict $min] && abs($min) < 1e6} { set hold [expr {min($hold, $min)}] }
  }
  if {$setup == 1e9 || $hold == 1e9} { error "clock_balance: no timed data pin among [llength $pins] tile pins" }
  list $setup $hold
}

# Score of a tile's window: the lesser of its setup and hold slack beyond their margins
proc window_score {pins setup_margin hold_margin} {
  lassign [tile_window $pins] setup hold
  list [expr {min($setup - $setup_margin, $hold - $hold_margin)}] $setup $hold
}

# Place each tile's registers in the middle of the window that its own pins leave, by the
# cells that clock only its pin
# The tiles share one layout, so each tile's data paths are the same, and what tells the tiles
# apart is where the top's tree clocks their registers against the top's. Aiming every tile at the
# mean of the top's registers, as the placement and route stages do, left some tiles with
# setup at their north inputs and hold to spare, or setup at their flags to spare. Here each
# tile's clock cells take the masters that give the best lesser of setup and hold at its pins, at
# every corner loaded: the pin's driver any of the given cells in either flavour, so that its
# wires are routed again, and the cells before it either flavour, which keeps their footprint and
# wires. A master that slows the edge at the tile pin past the given slew, in ps, is not taken.
# Each cell is tried in turn, nearest the pin first, twice over.
proc tune_tile_windows {clock cells setup_margin hold_margin max_slew} {
  foreach inst [tile_names] {
    set pins [get_pins $inst/* -filter "direction != inout"]
    set pins [lsearch -all -inline -not -regexp [lmap pin $pins { get_full_name $pin }] {/(clk|ring_clk)$}]
    set pins [get_pins $pins]
    set clock_pin [get_pins $inst/$clock]
    set private [private_clock_cells $clock_pin]
    if {![llength $private]} { error "clock_balance: no clock cell drives only $inst/$clock" }
    set start [window_score $pins $setup_margin $hold_margin]
    set best $start
    for {set pass 0} {$pass < 2} {incr pass} {
      foreach cell $private {
        set kept [get_property [get_cells $cell] ref_name]
        if {$cell eq [lindex $private 0]} {
          set masters [concat $cells [lmap master $cells { flavour_twin $master L }]]
        } else {
          set masters [lsort -unique [list [flavour_twin $kept SL] [flavour_twin $kept L]]]
        }
        foreach master $masters {
          if {$master eq $kept} continue
          replace_cell $cell $master
          set score [window_score $pins $setup_margin $hold_margin]
          if {[lindex $score 0] > [lindex $best 0] + 0.1 && [get_property $clock_pin slew_max] <= $max_slew} {
            set best $score
            set kept $master
          }
        }
        replace_cell $cell $kept
      }
    }
    puts [format "clock_balance: %s/%s cells %s, setup %.1f and hold %.1f ps at its pins, were %.1f and %.1f, pin slew %.1f ps" \
      $inst $clock [join [lmap cell $private { get_property [get_cells $cell] ref_name }] ,] \
      [lindex $best 1] [lindex $best 2] [lindex $start 1] [lindex $start 2] [get_property $clock_pin slew_max]]
  }
}
