# hvx_tile scan flop swap

source flow/common/setup.tcl
read_libraries SS
read_db $stage_in
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net on port scan_en"
}

# Swap each plain flop for its scan twin, keeping name, place and nets.
# The masters differ in pins, so each flop is rebuilt rather than swapped.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_master_name [$master getName]]
  if {$twin eq ""} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} [$master getName]]} {
      lappend left "[$inst getName] ([$master getName])"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename ${name}__plain
  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect
puts "swapped $swapped flops for scan flops"

# Stop on flops that have no scan twin
if {$left ne {}} {
  puts "flops without a scan twin:"
  foreach flop $left {
    puts "  $flop"
  }
  error "[llength $left] flops were not swapped"
}

# Report the clock gates, which keep their own test enable
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
    set se [[$inst findITerm SE] getNet]
    if {$se eq "NULL" || [$se getName] ne "scan_en"} {
      puts "warning: clock gate [$inst getName] has SE on [expr {$se eq "NULL" ? "nothing" : [$se getName]}]"
    }
  }
}
puts "clock gates left as they are: $gates"

save_stage
