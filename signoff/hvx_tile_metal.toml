# Bolson-HVX tile after the metal-only ECO of release 1.4

include = ["signoff/hvx_tile.limits.toml", "signoff/hvx_tile.common.toml"]
name = "hvx_tile-metal"
design = "designs/hvx_tile_metal.json"

[files]
synth = "build/metal/hvx_tile/1_synth/hvx_tile.v"
def = "build/metal/hvx_tile/final/hvx_tile.def"
gds = "build/metal/hvx_tile/final/hvx_tile.gds"

[frozen]
start = "build/spare/hvx_tile/final/hvx_tile.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V0"]
reason = "The metal-only ECO rewires spare gates of the spare tile; every cell keeps its master and place, and only metal and via layers from M1 up change."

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

# The 12 new nets and the 16 nets that the edits join or leave, 4 in each slot, with up to 10 neighbours that the router may move
[[goal]]
figure = "nets_rerouted"
max = 38
