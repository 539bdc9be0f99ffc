# Tile constraints, functional mode

# core_clk at 1.2 GHz
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable held low
# In functional mode the top ties scan_en to 0, so the scan muxes and the clock gates' test
# inputs carry no functional path.
set_case_analysis 0 [get_ports scan_en]

source constraints/rast_tile/interface.sdc

# Electrical limits
# Data and clock-path transitions and the fanout are derived in the floorplan document, section
# Electrical limits. The clock-path limit applies at every corner and is measured at every pin
# of the tree by the project's own check.
set_max_transition 160 [current_design]
set_max_transition 75 -clock_path [all_clocks]
set_max_fanout 32 [current_design]
