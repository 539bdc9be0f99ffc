include = "signoff/haro_rast.limits.toml"
design = "designs/haro_rast.json"
patience = 3

[files]
synth = "build/haro_rast/1_synth.v"
def = "build/haro_rast/final.def"
gds = "build/haro_rast/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/haro_rast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/haro_rast/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "rast_tile"
lef = "build/rast_tile/abstract/rast_tile.lef"
gds = "build/rast_tile/final.gds"
lib = { slow = "build/rast_tile/abstract/rast_tile_ss.lib", typical = "build/rast_tile/abstract/rast_tile_tt.lib", fast = "build/rast_tile/abstract/rast_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# Resets from the pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "asynchronous resets, each sampled by its own three-stage synchronizer"

# Long count run
# BIN_COUNT bit 12 needs 4,096 bins, about 1.15 million cycles; it runs for coverage and mutants only,
# because gate-level runs of the whole macro would take hours at that length.
[[extra_bench]]
top = "haro_rast_tb"
files = ["tb/haro_rast_tb.sv"]
plusargs = ["+test=count"]

# Clocks and resets, south edge
# The resets are asynchronous, bounded by a maximum delay in the constraints, so they carry no budget here.
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "apb_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "apb_rst_n"
driver = "BUFx4_ASAP7_75t_R"

# Scan ports in functional mode
# scan_en is 0, so these only reach the scan inputs of the chains' first flops and leave from
# their last; the tester does not drive them at speed, and 250 ps keeps them constrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
