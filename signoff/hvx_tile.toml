include = ["signoff/hvx_tile.limits.toml", "signoff/hvx_tile.common.toml"]
design = "designs/hvx_tile.json"

[files]
synth = "build/hvx_tile/1_synth/hvx_tile.v"
def = "build/hvx_tile/final/hvx_tile.def"
gds = "build/hvx_tile/final/hvx_tile.gds"
