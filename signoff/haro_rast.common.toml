# Settings shared by both tops

patience = 3

# Data limits of the constraints, judged by sign-off at every corner
[timing]
max_slew_ns = 0.16
max_fanout = 32

# Ports that the specification's limits leave out
# Clocks and resets have a driver and no delay; the scan ports in the functional mode carry the
# quarter period of the SDC.
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement, each chain's top flops ahead of its output port"

# Register bits that the register map leaves out
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]",
         "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "bits not listed in the register map read 0, and these are 0 in the ID value too (interface, section Registers)"

# Crossings between core_clk and apb_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.enable_q", "u_core_reset_pipe.reset_n_out[4]", "u_bin_sched.status_q", "u_res_out.gray_q",
        "u_splat_in.overflow_toggle"]
reason = "ENABLE, the core's reset state and the status bits are levels, BIN_COUNT a Gray count and LIST_OVERFLOW a toggle, each bit through its own sync_2ff (specification, section Crossings)"

# Resets from the pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "asynchronous resets, each sampled by its own three-stage synchronizer"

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
