# Tile interface budgets

# Derate cells and nets by 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load ports as the top does
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Broadcast and pixel assignment, west edge
# The top's feeder registers leave 375 ps of the cycle to the tile.
set_input_delay {*}$outside -max 458 [get_ports {rec_* pix_*}]
set_input_delay {*}$outside -min 0 [get_ports {rec_* pix_*}]

# Reset from the top's reset pipeline, west edge
set_input_delay {*}$outside -max 458 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Group status, west edge
set_output_delay {*}$outside -max 458 [get_ports grp_*]
set_output_delay {*}$outside -min 0 [get_ports grp_*]

# Results and their handshake, east edge
set_input_delay {*}$outside -max 458 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 458 [get_ports {res_valid res_bank res_slot res_data}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_bank res_slot res_data}]

# Scan chains, in west and out east
set_input_delay {*}$outside -max 458 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 458 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
