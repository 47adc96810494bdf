# Bolson-HVX top with the ECO'd tile

include = ["signoff/bolson_hvx.limits.toml", "signoff/bolson_hvx.common.toml", "signoff/bolson_hvx_eco.frozen.toml"]
name = "bolson_hvx-eco"
design = "designs/bolson_hvx_eco.json"

[files]
synth = "build/bolson_hvx/1_synth/bolson_hvx.v"
def = "build/eco/bolson_hvx/final/bolson_hvx.def"
gds = "build/eco/bolson_hvx/final/bolson_hvx.gds"

# The ECO'd tile as the top sees it
[[macro]]
name = "hvx_tile"
lef = "build/eco/hvx_tile/views/hvx_tile.lef"
gds = "build/eco/hvx_tile/final/hvx_tile.gds"
lib = { slow = "build/eco/hvx_tile/views/hvx_tile_SS.lib", typical = "build/eco/hvx_tile/views/hvx_tile_TT.lib", fast = "build/eco/hvx_tile/views/hvx_tile_FF.lib" }

# ECO size, from the plan (specification, Functional ECO)
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "cells_moved"
max = 20
