# bolson_hvx flow settings

# Design
set design bolson_hvx
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tile_cell hvx_tile
set tiles 8

# Tile views, written by flow/top/tile_views.tcl
set tile_views build/bolson_hvx/views
if {[info exists ::env(TILE_VIEWS)] && $::env(TILE_VIEWS) ne ""} {
  set tile_views $::env(TILE_VIEWS)
}

# Libraries
# LVT comes first: it gives the flops, clock buffers and taps. The tile's views come last.
set vt_tags {L SL}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend cell_lefs $tile_views/$tile_cell.lef
foreach corner {SS TT FF} {
  set lib_files($corner) {}
  foreach vt $vt_tags {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz
                   SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      set name [string map [list % ${vt}VT_${corner}_nldm] $group]
      lappend lib_files($corner) $platform_dir/lib/NLDM/asap7sc7p5t_$name
    }
  }
  lappend lib_files($corner) $tile_views/${tile_cell}_$corner.lib
}
set corner_voltage(SS) 0.63
set corner_voltage(TT) 0.70
set corner_voltage(FF) 0.77
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDFL* DFFASRHQN*}

# Floorplan
# Bays, channels and margins around the row of tiles; each is rounded up to
# the grid that keeps the tiles' pins on the top's tracks.
set bay_width 24.0
set channel_min 10.0
set channel_max 12.0
set south_strip 10.0
set north_margin 4.0
set site asap7sc7p5t
set tile_halo 1.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 20

# Pins and routing
# Signals stop at M7: M8 and M9 carry only power.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set virus_watts 0.5
set ir_share 0.018
set bump_pitch 50.0
set bump_pad 16.0

# Placement
# Cells of each unit, by instance name, and the area that keeps them.
set place_density 0.55
set place_seed 1
set clock_wire_layer M5
set setup_margin 0
set place_units {
  west  {u_ingress}
  east  {u_egress}
  south {u_ring_master u_drain_ctrl u_core_reset u_ring_reset u_test_ctrl}
}
