# Functional ECO patch steps

# The patch file that scripts/eco_cones.py writes calls these procedures. Nets of
# the new netlist are named by their key there, and each key maps to a net of
# the database: a register's output, a new net or a tie cell.
set ::eco_nets [dict create]
set ::eco_cells {}
set ::eco_loads {}
set ::eco_old_nets {}
set ::eco_registers [dict create]

proc eco_block {} {
  return [ord::get_db_block]
}

# A register or latch master of the kit
proc eco_is_register {master} {
  return [regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master]
}

# A register's name without the synthesis suffix, as the patch names it
proc eco_register_key {name} {
  return [regsub {\$_[A-Z0-9_]+_$} $name ""]
}

# Index the registers by their name without the synthesis suffix
proc eco_index_registers {} {
  set ::eco_registers [dict create]
  foreach inst [[eco_block] getInsts] {
    if {![eco_is_register [[$inst getMaster] getName]]} {
      continue
    }
    dict set ::eco_registers [eco_register_key [$inst getName]] $inst
  }
  puts "eco: [dict size $::eco_registers] registers indexed"
}

proc eco_register {name} {
  if {![dict exists $::eco_registers $name]} {
    error "eco: no register $name in the database"
  }
  return [dict get $::eco_registers $name]
}

proc eco_anchor {key register pin} {
  set iterm [[eco_register $register] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: $register/$pin drives no net"
  }
  dict set ::eco_nets $key $net
}

proc eco_constant {key value} {
  set master [expr {$value eq "1'b1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
  set pin [expr {$value eq "1'b1" ? "H" : "L"}]
  set name eco_tie_[expr {$value eq "1'b1" ? "high" : "low"}]
  set net [odb::dbNet_create [eco_block] ${name}_net]
  set inst [eco_new_cell $name $master]
  [$inst findITerm $pin] connect $net
  dict set ::eco_nets $key $net
}

proc eco_net {key name} {
  if {[[eco_block] findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  dict set ::eco_nets $key [odb::dbNet_create [eco_block] $name]
}

proc eco_new_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[[eco_block] findInst $name] ne "NULL"} {
    error "eco: cell $name exists already"
  }
  set inst [odb::dbInst_create [eco_block] $master $name]
  lappend ::eco_cells $inst
  return $inst
}

proc eco_cell {name master pins} {
  set inst [eco_new_cell $name $master]
  foreach {pin key} $pins {
    if {![dict exists $::eco_nets $key]} {
      error "eco: $name/$pin is on net $key, which the patch does not give"
    }
    [$inst findITerm $pin] connect [dict get $::eco_nets $key]
  }
}

# Move a changed register's input onto its new cone
proc eco_load {register pin key} {
  set iterm [[eco_register $register] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_old_nets $old
    $iterm disconnect
  }
  $iterm connect [dict get $::eco_nets $key]
  lappend ::eco_loads $iterm
}

# Remove the gates that drive nothing any more
# Starting from the registers' old inputs, a net without loads loses its
# driver if that is a plain gate, and the gate's inputs are looked at in turn.
# Returns the names of the removed cells and of the nets that lost a load.
proc eco_sweep {} {
  set removed {}
  set unloaded [dict create]
  set work {}
  foreach net $::eco_old_nets {
    lappend work [$net getName]
  }
  while {[llength $work]} {
    set name [lindex $work end]
    set work [lrange $work 0 end-1]
    set net [[eco_block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} {
      dict set unloaded $name 1
      continue
    }
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {[eco_is_register $master] || [regexp {^(ICG|TIE)} $master] || [$driver isDoNotTouch]} {
        continue
      }
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm getIoType] eq "INPUT" && $input ne "NULL" && ![$input isSpecial]} {
          lappend work [$input getName]
        }
      }
      lappend removed [$driver getName]
      odb::dbInst_destroy $driver
    }
    dict unset unloaded $name
    odb::dbNet_destroy $net
  }
  set still {}
  foreach name [dict keys $unloaded] {
    if {[[eco_block] findNet $name] ne "NULL"} {
      lappend still $name
    }
  }
  return [list $removed $still]
}

# Put each new cell at the mean place of the cells it connects to
# Cells that only reach other new cells take their places from the rounds before.
proc eco_seed_places {rounds} {
  set placed [dict create]
  foreach inst $::eco_cells {
    dict set placed [$inst getName] 0
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $::eco_cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          set name [$neighbour getName]
          if {[dict exists $placed $name] && ![dict get $placed $name]} {
            continue
          }
          # Registers weigh more, so that a cone stays near the registers it joins
          set weight [expr {[dict exists $::eco_registers [eco_register_key $name]] ? 4 : 1}]
          lassign [$neighbour getLocation] x y
          set sum_x [expr {$sum_x + $weight * $x}]
          set sum_y [expr {$sum_y + $weight * $y}]
          incr count $weight
        }
      }
      if {$count} {
        $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
      }
    }
  }
  foreach inst $::eco_cells {
    if {![dict get $placed [$inst getName]]} {
      error "eco: no place found for [$inst getName]"
    }
  }
}
