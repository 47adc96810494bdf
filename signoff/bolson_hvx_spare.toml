# Bolson-HVX top with spare cells, on release 1.3

include = ["signoff/bolson_hvx.limits.toml", "signoff/bolson_hvx.common.toml"]
name = "bolson_hvx-spare"
design = "designs/bolson_hvx_eco.json"

[files]
synth = "build/bolson_hvx/1_synth/bolson_hvx.v"
def = "build/spare/bolson_hvx/final/bolson_hvx.def"
gds = "build/spare/bolson_hvx/final/bolson_hvx.gds"

# The spare tile as the top sees it
[[macro]]
name = "hvx_tile"
lef = "build/spare/hvx_tile/views/hvx_tile.lef"
gds = "build/spare/hvx_tile/final/hvx_tile.gds"
lib = { slow = "build/spare/hvx_tile/views/hvx_tile_SS.lib", typical = "build/spare/hvx_tile/views/hvx_tile_TT.lib", fast = "build/spare/hvx_tile/views/hvx_tile_FF.lib" }

[frozen]
start = "build/eco/bolson_hvx/final/bolson_hvx.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "The spare clusters take free sites of the release 1.3 top, which takes the spare tile; no cell moves, and only the balance buffers at the tiles' clock pins may take other sizes when the windows are tuned again. The spare flops are new registers, which the clock tree check counts, but their clock pins are tied low and join no tree."
except = ["spare_*_flop0"]

# Spare cells, as planned in the specification (Spare cells, Count and mix)
[[goal]]
figure = "cells_added"
max = 1083

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
