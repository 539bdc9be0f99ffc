# Haro-RAST top, functional mode

set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Scan shift off
# scan_en is held low in this mode; the shift mode times the chains.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical timing view only, so they get twice the variation.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Drivers and loads, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Splat input, west edge
set core_outside [at_mean_arrival core_clk]
set splat_inputs [get_ports {splat_in_valid splat_in_first splat_in_last splat_in_data[*]}]
set_input_delay {*}$core_outside -max 450 $splat_inputs
set_input_delay {*}$core_outside -min 0 $splat_inputs
set_output_delay {*}$core_outside -max 450 [get_ports splat_in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports splat_in_ready]

# Results, east edge
set result_outputs [get_ports {result_valid result_last result_data[*]}]
set_input_delay {*}$core_outside -max 400 [get_ports result_ready]
set_input_delay {*}$core_outside -min 0 [get_ports result_ready]
set_output_delay {*}$core_outside -max 400 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# APB, south edge
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan chains, south edge
# The chains carry no data in this mode, since their ports are held, but keep their paths
# timed on their own clocks with a quarter of a core_clk period outside. Chains 0 to 15 are
# on core_clk, chain 16 on apb_clk.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set core_scan_inputs [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$core_outside -max 250 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 250 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 250 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_outside -max 250 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[16]}]

# Resets
# Both resets are asynchronous at the pins and enter three-stage synchronizers, so each path is
# bounded to one core_clk period instead of being timed against a clock, and has no hold check.
set resets [get_ports {core_rst_n apb_rst_n}]
set_max_delay 833 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Crossings between core_clk and apb_clk
# The clocks are asynchronous and every crossing passes a two-stage synchronizer, so each path is
# bounded to one core_clk period instead of being timed between edges, and has no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Electrical limits
# Data and clock-path transitions and the fanout are derived in the floorplan document, section
# Electrical limits. The clock-path limit applies at every corner and is measured at every pin
# of the tree by the project's own check.
set_max_transition 160 [current_design]
set_max_transition 75 -clock_path [all_clocks]
set_max_fanout 32 [current_design]
