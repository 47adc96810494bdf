# Bolson-HVX synthesis

# Read the arguments
lassign $argv level out rtl threads limit
if {$level ni {hvx_tile bolson_hvx} || $out eq ""} {
    puts stderr "usage, from the project root: gatesyn tools/synth.tcl hvx_tile|bolson_hvx OUT \[RTL\] \[THREADS\] \[SLVT_LIMIT\]"
    exit 2
}
if {$rtl eq ""} { set rtl rtl }
if {$threads eq ""} { set threads 4 }
if {$limit eq ""} { set limit 32 }
set sdc constraints/${level}_func.sdc
file mkdir $out
set_thread_count $threads

# Report progress
proc step {text} { puts "synth: $text" }

# Read the slow corner, LVT ahead of SLVT
set platform $env(FLOW_HOME)/platforms/asap7
set libs {}
foreach vt {L SL} {
    foreach name [list SEQ_${vt}VT_SS_nldm_220123.lib INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                      SIMPLE_${vt}VT_SS_nldm_211120.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz \
                      OA_${vt}VT_SS_nldm_211120.lib.gz] {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_$name
    }
}
step "reading [llength $libs] Liberty files at SS"
read_liberty {*}$libs
read_lef $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $platform/setRC.tcl

# Bar flops without a scan twin, scan flops, SLVT sequentials and the platform's congested sizes
# Flops and clock gates stay LVT. The xp and x1p sizes are barred as the layout platform bars them.
set dont_use {DFFHQx4* DFFLQx4* DFFASRHQNx1* SDF* DFF*_SL DHL*_SL DLL*_SL ICG*_SL
    *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*}

# Bar more cells where the caller asks, as the functional ECO does for its cones
if {[info exists env(SYNTH_DONT_USE)] && $env(SYNTH_DONT_USE) ne ""} {
    lappend dont_use {*}$env(SYNTH_DONT_USE)
    step "also barred: $env(SYNTH_DONT_USE)"
}
set_dont_use $dont_use

# Keep registers as the RTL writes them, and module paths for the layout
set_keep_hierarchy -all
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL, package first
set sources [list $rtl/hvx_pkg.sv]
foreach file [lsort [glob $rtl/*.sv]] {
    if {$file ni $sources} { lappend sources $file }
}
step "reading [llength $sources] RTL files from $rtl"
if {$level eq "bolson_hvx"} {
    read_rtl -top bolson_hvx -blackbox hvx_tile {*}$sources
} else {
    read_rtl -top hvx_tile {*}$sources
}
link_design

# Hold every instantiated clock gate, also one that is always enabled
set gates {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [string match ICG* [get_name $master]]} { lappend gates $cell }
}
if {[llength $gates]} { set_dont_touch $gates }
step "[llength $gates] clock gates held"

# Read the functional constraints
# Port budgets count from the registers' mean clock arrival, so the clocks are ideal at the registers.
step "reading $sdc"
read_sdc -read_dir /opt/signoff $sdc
set_clock_latency 0 [all_clocks]

# Keep a copy of the constraints as read, with the project's sourced files inlined
proc inline {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set text ""
    foreach line $lines {
        if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
            append text "# $inner\n" [inline $inner]
        } else {
            append text $line \n
        }
    }
    return $text
}
set channel [open $out/$level.sdc w]
puts -nonewline $channel [inline $sdc]
close $channel

# Synthesize, then write the netlist and reports
step "synthesizing $level with $threads threads"
synthesize -effort high
write_netlist $out/$level.v
write_register_record $out/$level.registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate > $out/estimate.txt

# Count cells and SLVT share, hardened tiles aside
set total 0
set slvt 0
set flops 0
set area 0.0
foreach cell [get_cells -hierarchical *] {
    set name [get_property $cell ref_name]
    if {$name eq "hvx_tile"} continue
    set area [expr {$area + [get_property $cell area]}]
    incr total
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    if {[string match DFF* $name]} { incr flops }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0}]

# Take the worst slack of the layout estimate, which the build aims at
# The unrepaired slack beside it leaves wide nets unbuffered.
set channel [open $out/estimate.txt]
set estimate 1e30
foreach {match slack} [regexp -all -inline {slack (-?[0-9.]+)} [read $channel]] {
    set estimate [expr {min($estimate, $slack)}]
}
close $channel
set summary [format "cells %d flops %d slvt %d slvt_share %.1f%% area %.1f estimate_slack %.1f unrepaired_slack %.1f" \
    $total $flops $slvt $share $area $estimate [worst_slack -max]]
set channel [open $out/summary.txt w]
puts $channel $summary
close $channel
step $summary

# Fail past the SLVT limit
if {$share > $limit} {
    puts stderr "synth: SLVT share [format %.1f $share]% is over the limit of $limit%"
    exit 1
}
