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
# Each group's delays outside the tile are those of the constraints, derived from the array in the
# floorplan document (section Timing budgets). The entry for every port holds the largest minimum
# and the smallest maximum of the groups, and each group's entry tightens it to its own. The data
# inputs are driven as the interface constraints drive them, by the kit's weakest inverter from a
# 140 ps edge, which brings 55 to 67 ps to the pins at SS; the clock and the scan enable keep the
# BUFx4 of the top's ports.

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.345]
output_ns = [0.01, 0.25]
load_ff = 5

[[timing.port]]
name = "core_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rec_*"
modes = ["func"]
driver = "INVxp33_ASAP7_75t_L"
input_ns = [0.02, 0.66]

[[timing.port]]
name = "pix_*"
modes = ["func"]
driver = "INVxp33_ASAP7_75t_L"
input_ns = [0.01, 0.61]

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "INVxp33_ASAP7_75t_L"
input_ns = [0.005, 0.495]

[[timing.port]]
name = "res_ready"
modes = ["func"]
driver = "INVxp33_ASAP7_75t_L"
input_ns = [0.03, 0.485]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
driver = "INVxp33_ASAP7_75t_L"
input_ns = [0.005, 0.575]

[[timing.port]]
name = "grp_*"
modes = ["func"]
output_ns = [-0.015, 0.25]

[[timing.port]]
name = "res_valid"
modes = ["func"]
output_ns = [0.01, 0.55]

[[timing.port]]
name = "res_bank"
modes = ["func"]
output_ns = [-0.025, 0.53]

[[timing.port]]
name = "res_slot"
modes = ["func"]
output_ns = [-0.025, 0.53]

[[timing.port]]
name = "res_data*"
modes = ["func"]
output_ns = [-0.025, 0.53]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.005, 0.435]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.03, 0.345]
output_ns = [0.01, 0.25]
load_ff = 5

[[timing.port]]
name = "core_clk"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rec_*"
modes = ["shift"]
driver = "INVxp33_ASAP7_75t_L"
input_ns = [0.02, 0.66]

[[timing.port]]
name = "pix_*"
modes = ["shift"]
driver = "INVxp33_ASAP7_75t_L"
input_ns = [0.01, 0.61]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
driver = "INVxp33_ASAP7_75t_L"
input_ns = [0.005, 0.495]

[[timing.port]]
name = "res_ready"
modes = ["shift"]
driver = "INVxp33_ASAP7_75t_L"
input_ns = [0.03, 0.485]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
driver = "INVxp33_ASAP7_75t_L"
input_ns = [0.005, 0.575]

[[timing.port]]
name = "grp_*"
modes = ["shift"]
output_ns = [-0.015, 0.25]

[[timing.port]]
name = "res_valid"
modes = ["shift"]
output_ns = [0.01, 0.55]

[[timing.port]]
name = "res_bank"
modes = ["shift"]
output_ns = [-0.025, 0.53]

[[timing.port]]
name = "res_slot"
modes = ["shift"]
output_ns = [-0.025, 0.53]

[[timing.port]]
name = "res_data*"
modes = ["shift"]
output_ns = [-0.025, 0.53]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.005, 0.435]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"
