# Top of release 2.2
# The metal-only ECO on release 2.1's routed top (make eco): the changed RTL is synthesized
# again, and equivalence is proved against that netlist. It runs in the patched copy.
include = ["signoff/haro_rast_1200.limits.toml", "signoff/haro_rast.common.toml"]

[vars]
layout = "build/haro_rast_eco/final"

[files]
synth = "build/haro_rast_eco/1_synth.v"
def = "$layout.def"
gds = "build/haro_rast_eco/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Release 2.1's tile, unchanged
[[macro]]
name = "rast_tile"
lef = "build/rast_tile/abstract/rast_tile.lef"
gds = "build/rast_tile/final.gds"
lib = { slow = "build/rast_tile/abstract/rast_tile_ss.lib", typical = "build/rast_tile/abstract/rast_tile_tt.lib", fast = "build/rast_tile/abstract/rast_tile_ff.lib" }
report = "build/signoff/rast_tile_1200/report.json"

# Release 2.1's final top
# The change uses spare cells and metal alone, so the base layers, ports, pins and outline stay.
# The changed nets climb to the pins' M5, so M1 to M5 and the vias between them, V1 to V4, are
# left out of layers; the power straps, the tile buses and the clock trunks above them are held.
[frozen]
start = "build/haro_rast/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

# Write data bits that no register takes
[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]",
         "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
         "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
         "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
         "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
         "apb_pwdata[31]"]
reason = "the writable bits are CTRL.ENABLE and ERROR bits 0 and 1; other bits ignore writes (interface, section Registers)"

# Goals of the metal-only change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
