# hvx_tile flow settings

# Design
set design hvx_tile
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Libraries
# LVT comes first: it gives the flops and taps.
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

# Clock tree and repairs
# Setup is repaired at SS and hold at SS and FF, with both loaded. Hold keeps
# 5 ps in hand for the top's flat timing, which reads hold inside a tile a few
# ps worse than the tile alone. Another 1.5 ps cover sign-off's timer, which
# takes another register as the mean clock arrival and read the first routed
# tile's port hold that much tighter.
set repair_corners {SS FF}
set hold_margin 6.5

# Repair does not resize port buffers, and a BUFx2 at a north input was too
# weak for the long net to its register.
set port_buffer BUFx4_ASAP7_75t_L

# Only the root nets get the clock spacing rule, because the 32 gated roots of
# the configuration words meet in a few gcells of the south edge.
# Clock buffers and clock gates are SLVT. The 5% derates cost the north inputs
# about a tenth of the insertion at the registers, and with LVT clock cells the
# tile's tree took 234 ps at SS and 144 ps at FF; with SLVT it takes 189 and
# 124 ps on the same placement, and grows less from FF to SS (1.53 against
# 1.62), nearer the wire-heavy branch that feeds the tile at the top
# (specification, Clock insertion and the north budget).
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
                   BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_gate_flavour SL
set clock_max_skew 20
set clock_ndr root_only

# Global route
# At 0.25 on every layer the routes overflowed on M3 and M4 alone, around
# the configuration words and the slot predecode, with M5 and M6 at half
# their tracks, and the router closed that route without a violation. At
# 0.15 above M2 one M3 track still overflowed in the crossbar. M2 keeps 0.25
# for the pins' access.
set grt_adjustments {M2 0.25 M3 0.10 M4-M6 0.15}

# Detailed route and fill
# Only plain fillers go in, because decap cells added after routing can break
# spacing to the wires.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO
# The north input chains are sized for the lesser of their setup and hold slack beyond these
# margins. The ECO's hold repair keeps only 3 ps in hand, so that it leaves those chains where
# the sizing put them. Where hold stays short, up to two delay cells go in ahead of the
# register. Every cell of these chains is SLVT, since SLVT delay grows less from FF to SS (1.67
# to 1.73 for these buffers against 1.79 to 1.85 in LVT), so the delay that hold needs at FF
# costs less setup at SS.
set north_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
                   BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set north_delay_cells {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL
                       BUFx2_ASAP7_75t_SL}
set north_flavour SL
set north_setup_margin 3
set north_hold_margin 3
set eco_hold_margin 3
# A weak delay cell in the middle of a chain times some 15 ps slower once its wires are routed
# again, so the chains are sized again on the new routes in a second round.
set eco_rounds 2
