# Clock slew case, no clock-path limit

# Clock the tile with a data limit alone
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_max_transition 160 [current_design]
