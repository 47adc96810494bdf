# Top scan helpers

# Clock port behind a net, through buffers, inverters and clock gates
proc clock_port {net} {
  if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set pin [$inst findITerm $input]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { return [clock_port [$pin getNet]] }
  }
  return ""
}

# Name of an instance without the escapes of its brackets
proc plain_name {inst} { string map {\\ {}} [$inst getName] }

# Synchronizers among the flops, as a dict from first stage to its stages in order
# A module whose flops start with every name of one of the stage lists is a synchronizer.
proc find_synchronizers {flops} {
  set children {}
  foreach inst $flops {
    set name [plain_name $inst]
    dict lappend children [file dirname $name] [list [file tail $name] $inst]
  }
  set found {}
  dict for {parent members} $children {
    foreach stages $::scan_sync_stages {
      set chain {}
      foreach stage $stages {
        foreach member $members {
          if {[string first $stage [lindex $member 0]] == 0} { lappend chain [lindex $member 1] }
        }
      }
      if {[llength $chain] == [llength $stages]} { dict set found [lindex $chain 0] $chain }
    }
  }
  return $found
}

# Scan inputs and outputs that a net reaches through buffers and inverters
# Each is given as a name and its pin or port: a flop's SI, a tile's scan_in or a scan_out port.
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {([$master isBlock] && [string match scan_in* $pin]) ||
        ([string match SDFH* [$master getName]] && $pin eq "SI")} {
      lappend sinks [list [$inst getName]/$pin $iterm]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend sinks {*}[scan_sinks $out] }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend sinks [list [$bterm getName] $bterm]
    }
  }
  return $sinks
}
