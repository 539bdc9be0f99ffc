include = ["signoff/haro_rast_1200.limits.toml", "signoff/haro_rast.common.toml"]

# Layout, without its extension, and the tile's views
# make recovery judges the routed layout before Vt recovery with -D layout=PATH, and make
# test-view-limit judges the top against views with a tighter input limit with -D tile_views=PATH.
[vars]
layout = "build/haro_rast/final"
tile_views = "build/rast_tile/abstract"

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
lib = { slow = "$tile_views/rast_tile_ss.lib", typical = "$tile_views/rast_tile_tt.lib", fast = "$tile_views/rast_tile_ff.lib" }
report = "build/signoff/rast_tile_1200/report.json"

# Write data bits that no register takes
[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]",
         "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
         "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
         "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
         "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
         "apb_pwdata[31]"]
reason = "the writable bits are CTRL.ENABLE, bit 0, and ERROR's LIST_OVERFLOW and ACCESS_ERROR, bits 0 and 1; other bits ignore writes (interface, section Registers)"
