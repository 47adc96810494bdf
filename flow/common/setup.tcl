# Stage setup

# Read settings
source $::env(FLOW_CFG)
set stage_in $::env(FLOW_IN)
set stage_out $::env(FLOW_OUT)
file mkdir $stage_out
set_thread_count $::env(THREADS)

proc read_libraries {corner} {
  foreach lib $::lib_files($corner) {
    read_liberty $lib
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
}

# Open the previous stage's database, timed at one corner
proc open_stage {corner sdc} {
  read_libraries $corner
  read_db $::stage_in
  read_sdc $sdc
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use_cells
}

# Extract the routed wires into a SPEF as sign-off does, with OpenROAD's extractor and the kit's
# via resistances on a DEF of the level. The router's own extraction gave the top's clock nets
# about 10% less capacitance than sign-off's, which moved the mean clock arrival of the top's
# registers by 10 ps at SS.
proc extract_routes {spef} {
  set base [file rootname $spef].extract
  write_def $base.def
  set ::env(EXTRACT_DEF) $base.def
  set ::env(EXTRACT_SPEF) $spef
  set command [expr {[info exists ::env(OPENROAD_CMD)] ? $::env(OPENROAD_CMD) : "openroad"}]
  exec $command -no_splash -exit flow/common/extract.tcl > $base.log 2>@1
  file delete $base.def
  puts "extracted $spef"
}

proc save_stage {} {
  set base $::stage_out/$::design
  write_db $base.odb
  write_def $base.def
  puts "saved $base.odb and $base.def"
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Scan twin of a plain flop master (DFFHQNx2_ASAP7_75t_L to SDFHx2_ASAP7_75t_L)
proc scan_master_name {name} {
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  return ""
}

# Twin of a master in another flavour (BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL
# for SL), or the master itself where it has that flavour or none
proc flavour_twin {master flavour} {
  regsub {^(\w+_ASAP7_75t_)[A-Z]+$} $master "\\1$flavour"
}

# Give every clock gate the twin of its master in the clock cells' flavour,
# since synthesis maps the gates to LVT. The twins share their footprint and
# pins. Returns the count.
proc set_clock_gate_flavour {flavour} {
  set db [ord::get_db]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match ICG* $name] || [flavour_twin $name $flavour] eq $name} {
      continue
    }
    set twin [$db findMaster [flavour_twin $name $flavour]]
    if {$twin eq "NULL"} {
      error "no $flavour twin of $name for [$inst getName]"
    }
    $inst swapMaster $twin
    incr count
  }
  return $count
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
