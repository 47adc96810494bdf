# Netlist of a layout database

set database $::env(EXPORT_DB)
set netlist $::env(EXPORT_NETLIST)
set spef [expr {[info exists ::env(EXPORT_SPEF)] ? $::env(EXPORT_SPEF) : ""}]
file mkdir [file dirname $netlist]

# Read the database
puts "export: reading $database"
read_db $database
set block [ord::get_db_block]

# Write the netlist without taps, fill and decap
# These cells have no logic pins, and leaving them out spares the checks a model of each.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
set left_out 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} { incr left_out }
}
write_verilog -remove_cells $physical $netlist
puts "export: wrote $netlist, [expr {[llength [$block getInsts]] - $left_out}] cells and $left_out taps, fill and decap left out"

# Write the placement's wire estimate as SPEF, if asked
# The kit has one set of layer RC values, so the one file serves every corner.
if {$spef ne ""} {
  source $::env(FLOW_CFG)
  foreach lib $lib_files(SS) {
    read_liberty $lib
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement -spef_file $spef
  puts "export: wrote $spef from the placement"
}
