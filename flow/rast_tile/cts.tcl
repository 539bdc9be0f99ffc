# Tile clock tree

source [file join flow rast_tile setup.tcl]
source [file join flow lib reports.tcl]
source [file join flow lib gates.tcl]
source [file join flow lib size.tcl]
read_db $::env(STAGE_INPUT)
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer every switching port
# Sign-off wants a cell between each port and the logic, and placement repair left some
# ports on a register or gate. scan_en, held by case analysis, keeps the tree it has.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement

# Put each clock gate at its registers, cloned where they spread
# Global placement leaves a gate near its enable's logic, up to 40 um from its registers. A
# clone serves each part of 120 um (half perimeter) or less, with 16 registers at least, which
# clones none of today's gates: the composite's spread over 30 by 70 um, and clones for parts
# of 40 or 80 um cost more clock power in the tree to them than they saved behind them.
gate_place_at_sinks 120 16
detailed_placement

# Build the tree from the west-edge clock pin
# LVT buffers keep the insertion short, so the top's flops and the tile's registers stay
# within reach of one another, and the record inputs keep their window between setup and hold.
# BUFx8 and BUFx12f below the root put 71 buffers above the gates where BUFx4f to BUFx8 put
# 156, for 0.23 mW less clock power and 35 ps less insertion at the slow corner, though the
# small buffers had saved 0.13 mW before the RTL gated most registers. The slew aim at the
# registers is set below what they need, because it also paces the upper levels: at 45 ps
# the clock gates' inputs on the root net reached 63 ps at the slow corner, against the 60 ps
# limit, and an aim of 50 ps raised the clock power by 0.31 mW.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_skew 20 -max_slew 38
report_cts

# Count port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack "the tree"
report_clock_tree "the tree"

# Repair setup, then hold at both corners
# The setup margin is spent again by the routed wires. The hold margin is left for the top,
# where flat timing reads hold inside the tile a few ps worse than the tile alone.
set hold_margin 6
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin $hold_margin

# Split the input ports' window between setup and hold
# The hold repair gave the record inputs a BUFx4 of 33 ps at the slow corner for a need of
# 19 ps, which took all their setup room. The hold target is above the repair's, because
# sign-off times each corner from the register nearest that corner's mean, where the flow
# takes one register for both, and read a scan input's hold at the fast corner 5 ps lower.
set port_setup_margin 20
set port_hold_margin 10
size_port_paths {rec_* pix_* scan_in*} $port_setup_margin $port_hold_margin

# Buffer the scan enable's tree for slew
# Case analysis holds scan_en in both modes, so the timer reads no slew on its nets, but
# sign-off judges them. Repair them with the hold lifted, with a margin for sign-off's
# extraction, then read the constraints again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 10
read_constraints $func_sdc
set_propagated_clock [all_clocks]
detailed_placement
global_connect

# Check and report
check_placement -verbose
check_supplies
estimate_parasitics -placement
report_corner_slack "clock tree repair"
report_clock_tree "clock tree repair"
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
print_vt_shares "clock tree"

write_db $::env(STAGE_OUTPUT)
