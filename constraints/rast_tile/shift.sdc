# Tile constraints, scan shift mode

# core_clk at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable held high
# During shift the top holds scan_en at 1, so every flop loads its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/rast_tile/interface.sdc

# Electrical limits
# Data and clock-path transitions and the fanout are derived in the floorplan document, section
# Electrical limits. The clock-path limit applies at every corner and is measured at every pin
# of the tree by the project's own check.
set_max_transition 160 [current_design]
set_max_transition 75 -clock_path [all_clocks]
set_max_fanout 32 [current_design]
