include = ["signoff/bolson_hvx.limits.toml", "signoff/bolson_hvx.common.toml"]
design = "design.json"

[files]
synth = "build/bolson_hvx/1_synth/bolson_hvx.v"
def = "build/bolson_hvx/final/bolson_hvx.def"
gds = "build/bolson_hvx/final/bolson_hvx.gds"

# The routed tile as the top sees it
[[macro]]
name = "hvx_tile"
lef = "build/hvx_tile/views/hvx_tile.lef"
gds = "build/hvx_tile/final/hvx_tile.gds"
lib = { slow = "build/hvx_tile/views/hvx_tile_SS.lib", typical = "build/hvx_tile/views/hvx_tile_TT.lib", fast = "build/hvx_tile/views/hvx_tile_FF.lib" }
