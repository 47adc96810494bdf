# Bolson-HVX tile after the ADD1C ECO

include = ["signoff/hvx_tile.limits.toml", "signoff/hvx_tile.common.toml", "signoff/hvx_tile_eco.frozen.toml"]
name = "hvx_tile-eco"
design = "designs/hvx_tile_eco.json"

[files]
synth = "build/eco/hvx_tile/1_synth/hvx_tile.v"
def = "build/eco/hvx_tile/final/hvx_tile.def"
gds = "build/eco/hvx_tile/final/hvx_tile.gds"

# ECO size, derived in the specification (Functional ECO, Size of the ECO)
[[goal]]
figure = "cells_added"
max = 1402

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_moved"
max = 200
