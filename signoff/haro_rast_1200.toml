include = ["signoff/haro_rast_1200.limits.toml", "signoff/haro_rast.common.toml"]

# Layout, without its extension
# make recovery judges the routed layout before Vt recovery with -D layout=PATH.
[vars]
layout = "build/haro_rast/final"

[files]
synth = "build/haro_rast/1_synth.v"
def = "$layout.def"
gds = "build/haro_rast/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "rast_tile"
lef = "build/rast_tile/abstract/rast_tile.lef"
gds = "build/rast_tile/final.gds"
lib = { slow = "build/rast_tile/abstract/rast_tile_ss.lib", typical = "build/rast_tile/abstract/rast_tile_tt.lib", fast = "build/rast_tile/abstract/rast_tile_ff.lib" }
report = "build/signoff/rast_tile_1200/report.json"
