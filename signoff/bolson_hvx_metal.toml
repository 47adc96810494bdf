# Bolson-HVX top after the metal-only ECO of release 1.4

include = ["signoff/bolson_hvx.limits.toml", "signoff/bolson_hvx.common.toml"]
name = "bolson_hvx-metal"
design = "designs/bolson_hvx_metal.json"

[files]
synth = "build/metal/bolson_hvx/1_synth/bolson_hvx.v"
def = "build/metal/bolson_hvx/final/bolson_hvx.def"
gds = "build/metal/bolson_hvx/final/bolson_hvx.gds"

# The metal tile as the top sees it
[[macro]]
name = "hvx_tile"
lef = "build/metal/hvx_tile/views/hvx_tile.lef"
gds = "build/metal/hvx_tile/final/hvx_tile.gds"
lib = { slow = "build/metal/hvx_tile/views/hvx_tile_SS.lib", typical = "build/metal/hvx_tile/views/hvx_tile_TT.lib", fast = "build/metal/hvx_tile/views/hvx_tile_FF.lib" }

[frozen]
start = "build/spare/bolson_hvx/final/bolson_hvx.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V0"]
reason = "The metal-only ECO rewires spare gates of the spare top, which takes the metal tile; every cell keeps its master and place, and only metal and via layers from M1 up change."

# Metal-only change (specification, Spare cells and the metal-only ECO)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 3 new nets and the 6 nets that the edits join or leave, with up to 10 neighbours that the router may move
[[goal]]
figure = "nets_rerouted"
max = 19
