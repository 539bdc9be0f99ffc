# Tile interface budgets

# Derate cells and nets by 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive the clock and the scan enable as the top does
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk scan_en}]
set_load 5 [all_outputs]

# Drive the data inputs at the edge that the top brings
# The top's layout aims at 45 ps at every data input on the router's estimate, and sign-off's
# extraction read up to 18% more on those wires (51.6 ps against 43.7 ps at tile 5 in release
# 2.2), so the tile is timed and closed with every data input at 55 ps or slower. Sign-off's
# constraint check asks for a driving cell on every input, and a set input transition gives way
# to one, so for setup the kit's weakest inverter drives them from a 140 ps edge, which brings 55
# to 67 ps to the pins at SS. Hold keeps the top's BUFx4, whose sharp edge is the array's fastest:
# with the slow edge for hold as well, the tile's hold part of three input groups came out up to
# 5.4 ps under its budget in the array. The timing views carry 55 ps as each data input's limit,
# which the top's sign-off judges with its own extraction (floorplan document, section Timing
# budgets).
set data_inputs [get_ports {rec_* pix_* rst_n res_ready scan_in}]
set data_input_limit 55
set_driving_cell -max -lib_cell INVxp33_ASAP7_75t_L -pin Y -input_transition_rise 140 -input_transition_fall 140 $data_inputs
set_driving_cell -min -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Budgets from the array
# Each delay is what the top may take outside the tile. Release 2.1 derived them from its array,
# and release 2.3's flat split, with each part taken at the edge of the 10 ps tile clock window
# that is worse for it, still fits every group with its margins: 20 ps above the longest part
# outside at the slow corner, 20 ps below the shortest at the fast corner on inputs and 10 ps on
# outputs, and the tile's own part in the rest (make tile-budgets; floorplan document, section
# Tile ports). A minimum above 0 lets an input go without hold buffers, and one below 0 asks an
# output for more hold.

# Broadcast and pixel assignment, west edge
set_input_delay {*}$outside -max 660 [get_ports rec_*]
set_input_delay {*}$outside -min 20 [get_ports rec_*]
set_input_delay {*}$outside -max 610 [get_ports pix_*]
set_input_delay {*}$outside -min 10 [get_ports pix_*]

# Reset from the top's reset pipeline, west edge
set_input_delay {*}$outside -max 495 [get_ports rst_n]
set_input_delay {*}$outside -min 5 [get_ports rst_n]

# Group status, west edge
set_output_delay {*}$outside -max 250 [get_ports grp_*]
set_output_delay {*}$outside -min -15 [get_ports grp_*]

# Results and their handshake, east edge
# res_valid ends at the collector's capture gate, and the other results at its capture registers.
set_input_delay {*}$outside -max 485 [get_ports res_ready]
set_input_delay {*}$outside -min 30 [get_ports res_ready]
set_output_delay {*}$outside -max 550 [get_ports res_valid]
set_output_delay {*}$outside -min 10 [get_ports res_valid]
set_output_delay {*}$outside -max 530 [get_ports {res_bank res_slot res_data}]
set_output_delay {*}$outside -min -25 [get_ports {res_bank res_slot res_data}]

# Scan chains, in west and out east
set_input_delay {*}$outside -max 575 [get_ports scan_in]
set_input_delay {*}$outside -min 5 [get_ports scan_in]
set_output_delay {*}$outside -max 435 [get_ports scan_out]
set_output_delay {*}$outside -min -5 [get_ports scan_out]
