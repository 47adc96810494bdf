# hvx_tile flow settings

# Design
set design hvx_tile
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Libraries
# LVT comes first: it gives the flops, clock buffers and taps.
set vt_tags {L SL}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach corner {SS TT FF} {
  set lib_files($corner) {}
  foreach vt $vt_tags {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz
                   SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      set name [string map [list % ${vt}VT_${corner}_nldm] $group]
      lappend lib_files($corner) $platform_dir/lib/NLDM/asap7sc7p5t_$name
    }
  }
}
set corner_voltage(SS) 0.63
set corner_voltage(TT) 0.70
set corner_voltage(FF) 0.77
# Flops stay LVT, as synthesis leaves them.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDFL* DFFASRHQN* SDFH*_SL DFF*_SL DHL*_SL DLL*_SL}

# Floorplan
# The tile is 118 um high, so with the top's 10 um south strip and 4 um
# north margin the die is 132 um high. Its width follows from the cell area
# of the netlist, with each flop at its scan twin's size, at 62%.
set core_utilization 0.62
set tile_height 118.0
set core_margin 1.0
# Taps stand 40 um apart in each row and are offset by half in the next, so
# no cell is over 20 um from a tap in its own row (the kit allows 30).
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 20

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M3
set signal_layers M2-M6
set clock_layers M4-M6

# Power grid
set supply_pin_layer M6

# Scan
# Chains per clock, numbered in this order from scan_in[0]. Each chain runs
# west to east through strips of this width.
set scan_clocks {clk 8 ring_clk 2}
set scan_strip_width 4.0
set scan_out_buffer BUFx2_ASAP7_75t_L

# Placement
set place_density 0.70
set place_seed 1
set clock_wire_layer M5
set setup_margin 0
set route_adjustment 0.25

# Regions for the stage columns, if the placer needs them: a name, instance
# name patterns and a span {x0 x1 y0 y1} in shares of the core, such as
#   ring {u_stop/* u_cfg/*} {0.25 0.75 0.0 0.12}
# The pins and timing alone put the columns in order, so none are set.
set place_regions {}
