# Tile placement

source [file join flow rast_tile setup.tcl]
read_db $::env(STAGE_INPUT)
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep SLVT for timing repair alone
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells

# Offer the fractional drives to placement and its repairs
# The kit's smallest drives are barred elsewhere because they crowd the pins. Timing-driven
# placement then buffers with HB1xp67 and INVxp33 in place of BUFx2 and INVx1, which took the
# logic 0.29 mW lower (rast_tile-31); the router and sign-off's routing check passed on them.
set fractional_cells [get_lib_cells {*xp*_ASAP7* *x1p*_ASAP7*}]
unset_dont_use $fractional_cells

# Place once to learn where the flops stand
# The density target leaves room a little over the utilization for repair buffers.
global_placement -routability_driven -density [expr {$utilization + 0.1}]

# Place spare clusters on a grid over the core
# Two columns and five rows, 25 by 21 um apart, so that no cell is more than about 16 um from a
# cluster. A grid of 3 by 6 brought the tile to 59.6% at floorplan with the budgets of release
# 2.1, over the 59.5% that its fixed outline allows.
source [file join flow lib spares.tcl]
set core [[ord::get_db_block] getCoreArea]
spare_place [spare_grid grid [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }] 22.0]

# Stitch the chains by location, then place again with their wires
scan_stitch $scan_chains $scan_in $scan_out
global_placement -incremental -timing_driven -routability_driven -density [expr {$utilization + 0.1}]
estimate_parasitics -placement
print_vt_shares "global placement"

# Repair slew, load and fanout
# scan_en is constant under case analysis, and repair would leave all its loads on the port.
repair_design -case_ports
global_connect

# Repair setup, SLVT allowed
unset_dont_use $slvt_cells
set_dont_use $kit_dont_use
unset_dont_use $fractional_cells
repair_timing -setup
detailed_placement
global_connect

# Check and report
check_placement -verbose
check_constrained
check_macros $macro_orients
check_supplies
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
print_vt_shares placement

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v
