# Bolson-HVX tile with spare cells, on release 1.3

include = ["signoff/hvx_tile.limits.toml", "signoff/hvx_tile.common.toml"]
name = "hvx_tile-spare"
design = "designs/hvx_tile_eco.json"

[files]
synth = "build/eco/hvx_tile/1_synth/hvx_tile.v"
def = "build/spare/hvx_tile/final/hvx_tile.def"
gds = "build/spare/hvx_tile/final/hvx_tile.gds"

[frozen]
start = "build/eco/hvx_tile/final/hvx_tile.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "The spare clusters take free sites of the release 1.3 tile; no cell of that tile moves, and its pins, outline and clock tree stay as they are. The spare flops are new registers, which the clock tree check counts, but their clock pins are tied low and join no tree."
except = ["spare_*_flop0"]

# Spare cells, as planned in the specification (Spare cells, Count and mix)
[[goal]]
figure = "cells_added"
max = 849

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
