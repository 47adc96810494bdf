# bolson_hvx flow settings

# Design
set design bolson_hvx
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tile_cell hvx_tile
set tiles 8

# Tile views, as the routed tile hands them off
set tile_views build/hvx_tile/views
if {[info exists ::env(TILE_VIEWS)] && $::env(TILE_VIEWS) ne ""} {
  set tile_views $::env(TILE_VIEWS)
}

# Libraries
# LVT comes first: it gives the flops and taps. The tile's views come last.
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
# Signals stop at M7: M8 and M9 carry only power. Clocks take M6 and M7, whose wire RC is about
# half of M5's, and the tree is timed on M6.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers M2-M7
set clock_layers M6-M7

# Power grid
set virus_watts 0.5
set ir_share 0.018
set bump_pitch 50.0
set bump_pad 16.0

# Scan
# The top's own flops form chains 10 and 11 on clk and 12 on ring_clk. Each chain runs west to
# east through columns of this width. A synchronizer is a module whose flops start with the
# names of one of the stage lists, first stage first.
set scan_clocks {clk 2 ring_clk 1}
set scan_first_chain 10
set scan_strip_width 4.0
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_sync_stages {{meta$ q$} {stages[0]$ stages[1]$ stages[2]$}}

# Placement
# Cells of each unit, by instance name, and the area that keeps them.
set place_density 0.55
set place_seed 1
set clock_wire_layer M6
set setup_margin 0
set place_units {
  west  {u_ingress}
  east  {u_egress}
  south {u_ring_master u_drain_ctrl u_core_reset u_ring_reset u_test_ctrl}
}

# Clock tree
# Setup is repaired at SS and hold at SS and FF, with both loaded. Hold keeps 5 ps in hand for
# the routed wires.
set repair_corners {SS FF}
# Clock buffers, the tile pins' drivers and the clock gates are SLVT, as in the tile: with LVT the
# tiles' pins were reached after about 230 ps at SS, with SLVT after about 206 ps on the same
# placement (specification, Clock insertion and the north budget).
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
                   BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_gate_flavour SL
set clock_max_skew 20
set clock_ndr root_only
set hold_margin 5
# Cells that may drive a tile clock pin, slowest first, tried for the best balance of its
# registers. A pin that stays early by more than balance_margin behind the slowest gets a further
# buffer, up to balance_rounds times a stage.
set balance_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
                     BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
                     BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set balance_margin 4
set balance_rounds 2
# Offsets of the tiles' registers from the top's own aimed at, by corner and clock, in ps
# The derates on the top's clock paths of some 450 ps take more than the north inputs' budgets
# leave: their setup at SS wants the clk tiles some 15 ps late and their hold at FF wants them on
# time or early. Hold comes first, since a setup miss only slows the block down, so the tiles are
# aimed on time at SS and a little early at FF.
set balance_aims {SS {clk 0 ring_clk 0} FF {clk -3 ring_clk 0}}
# After the ECO's repairs, each tile's clk registers are placed in the window that the tile's own
# pins leave them, for the best lesser of setup and hold beyond these margins, in ps, in up to
# window_rounds rounds on the routed wires. The aims above count from the mean of the top's
# registers, and some tiles met them with setup short at their north inputs and setup to spare at
# their flags (run record Tile windows).
set tile_window_margins {2 2}
set window_rounds 2
# A tile pin's driver is not made so small that the edge at the pin is slower than this at SS, in
# ps. The tile's root buffer re-drives the edge: its views hold the insertion delay for pin slews
# up to 300 ps, and sign-off's 60 ps limit at TT applies to the register clock pins behind it.
set tile_pin_max_slew 80
# The west inputs need about 40 ps of hold delay each at both corners, which takes more buffers
# than the repair's default share.
set hold_buffer_percent 50

# Global route
set grt_adjustments {M2-M7 0.25}

# Timing ECO on the routes, in rounds
set eco_rounds 2

# Detailed route and fill
# Plain fillers only: decap cells added after routing can break spacing to the wires.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO
# The top's buffer on each north input is sized for the lesser of the setup and hold slack at the
# tile pin beyond these margins, since the tiles' clock offsets move each tile's window by a few ps.
# Where hold stays short, up to two delay cells go in ahead of the tile pin. Every cell of these
# chains is SLVT, as in the tile.
set north_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
                   BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set north_delay_cells {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL
                       BUFx2_ASAP7_75t_SL}
set north_flavour SL
set north_setup_margin 2
set north_hold_margin 2
# Hold comes first. A second pass takes the chains still under 3 ps of hold and sizes them for
# setup 11 ps below hold, which keeps hold clear of the 1.6 ps by which sign-off's extraction read
# these inputs worse than the router's.
set north_hold_first {-8 3}
