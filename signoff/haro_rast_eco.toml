# Top of release 1.1
# The functional ECO on release 1.0's routed top (make eco): the changed RTL is synthesized
# again, and equivalence is proved against that netlist.
include = ["signoff/haro_rast.limits.toml", "signoff/haro_rast.common.toml"]

[vars]
layout = "build/haro_rast_eco/final"

[files]
synth = "build/haro_rast_eco/1_synth.v"
def = "$layout.def"
gds = "build/haro_rast_eco/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Release 1.0's tile, with the run made by the release 1.1 testbench
[[macro]]
name = "rast_tile"
lef = "build/rast_tile/abstract/rast_tile.lef"
gds = "build/rast_tile/final.gds"
lib = { slow = "build/rast_tile/abstract/rast_tile_ss.lib", typical = "build/rast_tile/abstract/rast_tile_tt.lib", fast = "build/rast_tile/abstract/rast_tile_ff.lib" }
report = "build/signoff/rast_tile_eco/report.json"

# Release 1.0's final top
# The stage adds the new cone's cells and removes the cells of the old cone, which nothing else
# reads. Fill cells taken out for the new cells and put back are not counted.
[frozen]
start = "build/haro_rast/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_10675_", "_10676_", "_10677_"]
reason = "_10675_ to _10677_ formed the old next state of CTRL.ENABLE, which the new cone replaces"

# Budgets of the ECO
# The plan holds six cells for one endpoint, with seven leaves. The budgets were set from it, with
# room for fill and for nets that lose a load.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 24

[[goal]]
figure = "nets_rerouted"
max = 20
