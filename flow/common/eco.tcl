# Timing ECO steps

# Open a routed database at the repair corners
proc open_corners {db} {
  define_corners {*}$::repair_corners
  foreach corner $::repair_corners {
    foreach lib $::lib_files($corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $db
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use_cells
}

# Extract the routed wires and time them
# Given corners, each reads the SPEF on its own; without them one read
# serves every corner.
proc time_routes {spef {corners {}}} {
  extract_routes $spef
  if {![llength $corners]} {
    read_spef $spef
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Master of each cell, by cell name
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Whether a cell only changed its flavour: its masters differ in the suffix alone
# The twins differ only in their implant layers, so such a cell keeps its place and wires.
proc flavour_only {old new} {
  expr {$old ne $new && [regsub {_ASAP7_75t_[A-Z]+$} $old ""] eq [regsub {_ASAP7_75t_[A-Z]+$} $new ""]}
}

# Legalize the cells that are new or resized since the given masters
# The other cells are held in place meanwhile, and with keep_twins so are the cells that only
# changed their flavour. Returns the changed cells.
proc place_changed {masters {keep_twins 0}} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name] ||
        ([dict get $masters $name] ne $master && !($keep_twins && [flavour_only [dict get $masters $name] $master]))} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  return $changed
}

# Take the wires off every net of the given cells and the nets that the north
# tuning left, so that the incremental route takes them again
# Returns the number of those nets.
proc unroute_nets {cells} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $::north_touched {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  set ::north_touched {}
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $touched]
}
