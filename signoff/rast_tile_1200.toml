include = "signoff/rast_tile_1200.limits.toml"
design = "designs/rast_tile.json"

# Layout, without its extension
# make recovery judges the routed layout before Vt recovery with -D layout=PATH.
[vars]
layout = "build/rast_tile/final"

[files]
synth = "build/rast_tile/1_synth.v"
def = "$layout.def"
gds = "build/rast_tile/final.gds"

# Data limits of the constraints, judged by sign-off at every corner
[timing]
max_slew_ns = 0.16
max_fanout = 32

[[mode]]
name = "func"
sdc = ["constraints/rast_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_tile/shift.sdc"]

# Port budgets of the tile
# Inputs arrive 458 ps after the clock and outputs may use 375 ps, so both are 458 ps of outside delay.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.458]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.458]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"
