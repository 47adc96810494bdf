# Top scan flop swap

source flow/common/setup.tcl
read_libraries SS
read_db $stage_in
puts "scan_swap: $stage_in"
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_swap: no net on port scan_en" }

# Swap each flop of the top for its scan twin
# The masters differ in pins, so each flop is made anew with its name and nets. The tiles are
# blocks and keep their own scan.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set twin [scan_master_name [$master getName]]
  if {$twin eq ""} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} [$master getName]]} { lappend left "[$inst getName] ([$master getName])" }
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
  foreach {pin net} $nets { [$flop findITerm $pin] connect $net }
  [$flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect
puts "scan_swap: $swapped flops swapped for scan flops"
if {[llength $left]} {
  foreach flop $left { puts "scan_swap: no scan twin for $flop" }
  error "scan_swap: [llength $left] flops were not swapped"
}

# Check that every clock gate takes scan_en as its test enable
set gates 0
set astray {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [$net getName] ne "scan_en"} { lappend astray [$inst getName] }
}
if {[llength $astray]} { error "scan_swap: [llength $astray] clock gates without scan_en, such as [lindex $astray 0]" }
puts "scan_swap: $gates clock gates, each with scan_en as its test enable"

save_stage
