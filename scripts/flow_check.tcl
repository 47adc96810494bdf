# Flow check of a routed level

set script [info script]
source flow/common/setup.tcl
set spef [file rootname $stage_in].spef
set drc_report [file dirname $stage_in]/reports/drc.rpt
set modes $::env(CHECK_MODES)
set pending_list [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set failures 0
set started [clock seconds]

proc item {name status text} {
  puts "flow_check: $name: $status, $text"
  if {$status eq "FAIL"} { incr ::failures }
}

proc first_of {names} {
  set shown [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} { append shown " and [expr {[llength $names] - 5}] more" }
  return $shown
}

# Time one mode in a session of its own
# The SDC picks each port budget's reference pin from every scene loaded, so a
# second mode in the same session would take the first mode's clocks into account.
if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)
  set sdc [dict get $modes $mode]
  set reports $stage_out/$mode
  file mkdir $reports

  # Read the libraries of every corner that sign-off times; the flow repairs only SS and FF
  set corners {SS TT FF}
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $lib_files($corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $stage_in

  # Read the stage's extraction before the constraints, so that the port
  # budgets count from the registers' routed clock arrival
  foreach corner $corners {
    read_spef -corner $corner $spef
  }

  # Read the constraints, and count every warning as a name that matches nothing
  set ::clock_tree_built 1
  if {[catch {with_output_to_variable text { read_sdc $sdc }} error]} {
    item sdc/$mode FAIL "$sdc stopped: $error"
    exit 1
  }
  set warnings [regexp -all -line -inline {^\[WARNING [^\]]+\].*$} $text]
  if {[llength $warnings]} {
    item sdc/$mode FAIL "$sdc read with warnings: [first_of $warnings]"
  } else {
    item sdc/$mode pass "$sdc read with no warning"
  }
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl

  # Read the timer's constraint check into a list for each warning
  proc constraint_gaps {args} {
    with_output_to_variable text { check_setup -verbose {*}$args }
    set gaps [dict create]
    foreach line [split $text \n] {
      if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*?)\.?$} $line -> kind]} {
        dict set gaps $kind {}
      } elseif {[regexp {^\s+(\S.*)$} $line -> name] && [info exists kind]} {
        dict lappend gaps $kind $name
      } elseif {[string trim $line] ne ""} {
        error "check_setup printed a line that is not understood: $line"
      }
    }
    return $gaps
  }
  set gaps [constraint_gaps]
  set bounded {}
  set open {}

  # Give an input without a delay one at no clock, to see whether a
  # set_max_delay bounds its paths, as for the asynchronous resets
  foreach kind [dict keys $gaps] {
    if {![string match "*missing set_input_delay" $kind]} continue
    foreach port [dict get $gaps $kind] {
      set_input_delay 0 [get_ports $port]
      with_output_to_variable paths {
        report_checks -from [get_ports $port] -path_delay max -format end -group_path_count 1
      }
      if {[regexp {group path delay} $paths]} {
        lappend bounded $port
      } else {
        lappend open "$port (no input delay)"
      }
    }
    set gaps [constraint_gaps]
  }

  # Take an endpoint as constrained only where a path to it has a required time
  dict for {kind names} $gaps {
    if {[string match "unconstrained endpoint*" $kind]} {
      foreach pin $names {
        set endpoint [get_ports -quiet $pin]
        if {![llength $endpoint]} { set endpoint [get_pins $pin] }
        with_output_to_variable paths { report_checks -to $endpoint -path_delay max -format end }
        if {[regexp -line {\((?:MET|VIOLATED)\)$} $paths]} {
          lappend bounded $pin
        } else {
          lappend open "$pin (unconstrained)"
        }
      }
    } else {
      foreach name $names { lappend open "$name ($kind)" }
      if {![llength $names]} { lappend open $kind }
    }
  }
  with_output_to_variable text { check_setup -verbose }
  set channel [open $reports/check_setup.rpt w]
  puts $channel $text
  close $channel
  set note [expr {[llength $bounded] ? ", [llength $bounded] bounded by set_max_delay alone ([first_of $bounded])" : ""}]
  if {[llength $open]} {
    item constrained/$mode FAIL "gaps ([llength $open]): [first_of $open]$note"
  } else {
    item constrained/$mode pass "check_setup clean$note"
  }

  # Read the open items of sign-off
  set rows {}
  set channel [open $pending_list]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} { lappend rows $key }
  }
  close $channel
  proc pending_row {rows design check name} {
    foreach key $rows {
      lassign [split $key :] level kind item
      if {[string match $level $design] && $kind eq $check && ($item eq "" || [string match $item $name])} {
        return $key
      }
    }
    return ""
  }

  # Judge the worst setup and hold slack of each corner, outputs apart
  group_path -name outputs -to [all_outputs]
  set channel [open $reports/slack.rpt w]
  foreach corner $corners {
    foreach {delay check} {max setup min hold} {
      with_output_to_variable text {
        report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format end -no_line_splits
      }
      puts $channel $text
      set worst [dict create]
      foreach line [split $text \n] {
        regexp {^\S+_delay/\S+ group (.+)$} $line -> group
        if {[regexp {^(\S+) .* (-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> endpoint slack]} {
          set name [expr {$group eq "outputs" ? "output_$check" : $check}]/$mode/$corner
          if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $slack $endpoint]
          }
        }
      }
      foreach name [list $check/$mode/$corner output_$check/$mode/$corner] {
        if {![dict exists $worst $name]} {
          item $name FAIL "no timed path"
          continue
        }
        lassign [dict get $worst $name] slack endpoint
        set text [format "%+.1f ps at %s" $slack $endpoint]
        set row [pending_row $rows $design slack $name]
        if {$slack >= 0} {
          item $name pass "$text[expr {$row ne "" ? ", though $pending_list lists $row" : ""}]"
        } elseif {$row ne ""} {
          item $name pending "$text, listed as $row"
        } else {
          item $name FAIL $text
        }
      }
    }
  }
  close $channel

  item mode/$mode [expr {$failures ? "FAIL" : "pass"}] "timed in [expr {[clock seconds] - $started}] s"
  exit [expr {$failures ? 1 : 0}]
}

# Find the inputs
set missing {}
foreach {label file} [list database $stage_in SPEF $spef "DRC report" $drc_report pending $pending_list] {
  if {![file readable $file]} { lappend missing "$label $file" }
}
dict for {mode sdc} $modes {
  if {![file readable $sdc]} { lappend missing "SDC $sdc" }
}
if {[llength $missing]} {
  item inputs FAIL "missing [join $missing {, }]"
} else {
  item inputs pass "$stage_in, its SPEF and DRC report, and [dict size $modes] SDC files"
}
if {![file readable $stage_in]} {
  puts "flow_check: FAIL"
  exit 1
}
read_db $stage_in
set block [ord::get_db_block]

# Check that every supply pin is on a supply net of its kind
set unpowered {}
set instances 0
foreach inst [$block getInsts] {
  incr instances
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unpowered]} {
  item supply FAIL "supply pins unconnected ([llength $unpowered]): [first_of $unpowered]"
} else {
  item supply pass "every supply pin of $instances instances connected"
}

# Find signal nets that join pins but carry no wire
set bare {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL" && ![llength [$net getSWires]]} {
    lappend bare [$net getName]
  } else {
    incr routed
  }
}
if {[llength $bare]} {
  item routing FAIL "signal nets with pins and no wire ([llength $bare]): [first_of $bare]"
} else {
  item routing pass "$routed signal nets with two pins or more all have wires"
}

# Check the wires for opens by metal alone
set faults [check_wiring]
item wiring [expr {$faults ? "FAIL" : "pass"}] "opens, dead ends and rings by metal alone: $faults"

# Take the router's own violation report of the stage, which must be empty
if {![file exists $drc_report]} {
  item drc FAIL "no report $drc_report"
} elseif {[file size $drc_report] > 0} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  item drc FAIL "$drc_report is not empty, router violations: $violations"
} else {
  item drc pass "$drc_report is empty"
}

# Time each mode in a fresh session of this tool
# A session that stops, or ends without its last line, fails its mode.
dict for {mode sdc} $modes {
  puts "flow_check: timing mode $mode in a session of its own"
  set ::env(CHECK_MODE) $mode
  set log $stage_out/$mode.log
  set channel [open $log w]
  set session [open |[list [info nameofexecutable] -exit $script 2>@1] r]
  set finished 0
  set mode_failures 0
  while {[gets $session line] >= 0} {
    puts $channel $line
    if {[regexp {^flow_check: (\S+): (\S+), } $line -> name status]} {
      puts $line
      if {$status eq "FAIL"} { incr mode_failures }
      if {$name eq "mode/$mode"} { set finished 1 }
    }
  }
  set stopped [catch {close $session}]
  close $channel
  unset ::env(CHECK_MODE)
  incr failures $mode_failures
  if {!$finished} {
    set channel [open $log]
    set tail [lrange [split [string trim [read $channel]] \n] end-1 end]
    close $channel
    item mode/$mode FAIL "the session stopped before its end, see $log: [join $tail { | }]"
  } elseif {$stopped && !$mode_failures} {
    item mode/$mode FAIL "the session ended with an error, see $log"
  }
}

puts "flow_check: [llength [dict keys $modes]] modes, [expr {[clock seconds] - $started}] s in all"
if {$failures} {
  puts "flow_check: FAIL"
  exit 1
}
puts "flow_check: PASS"
