# Tile power sizing

source [file join flow rast_tile setup.tcl]
source [file join flow lib recover.tcl]
source [file join flow lib size.tcl]
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set rcx_rules [file join $kit_platform rcx_patterns.rules]
set report_dir [file join $::env(STAGE_DIR) reports]
file mkdir $report_dir

# Time the recovered tile on extracted wires
extract_parasitics -for_timing -ext_model_file $rcx_rules

# Split the input ports' window between setup and hold
# Sign-off read the record inputs' setup 3 ps above these wires and their hold at the slow
# corner 5 ps below (rast_tile-27), because it times each corner from the register nearest
# that corner's mean, so the targets aim at about +8 ps setup and +5 ps hold there. Each
# buffer keeps its place: a wider one, moved off its wires, left setup at -7.9 ps.
set port_setup_target 4
set port_hold_target 8.5
set port_resized [size_port_paths {rec_* pix_* scan_in*} $port_setup_target $port_hold_target 1]

# Read the starting figures
set leakage [recover_leakage TT $flow_vts]
set before [recover_figures $leakage]
set area_before [size_cell_area]
print_vt_shares "sizing start"

# Set the floors
# The margins are those of the Vt recovery. The data slew is held 20 ps under the 160 ps
# limit, for sign-off's extraction.
set setup_margin 25
set hold_margin 6
set slew_limit 140
set floors [recover_floors $before $setup_margin $hold_margin]

# Offer the fractional drives to sizing
# Placement and repair keep them out, because small cells crowd the pins. The cells resized
# here are routed again, and the stage stops on any violation that the router leaves.
unset_dont_use [get_lib_cells {*xp*_ASAP7* *x1p*_ASAP7*}]

# Give cells with slack the next smaller drive, in passes until none is left
set batch_size 500
set resized {}
for {set pass 1} {$pass <= 3} {incr pass} {
    set candidates [size_candidates]
    set moved [size_pass "pass $pass" $candidates $floors $slew_limit $batch_size]
    lappend resized {*}$moved
    if {![llength $moved]} break
}
lappend resized {*}$port_resized
set resized [lsort -unique $resized]

# Legalize and route the changed nets again
set violations [size_route_changes $resized [file join $report_dir size_drc.rpt]]
global_connect

# Extract again and compare
extract_parasitics -for_timing -ext_model_file $rcx_rules
set after [recover_figures $leakage]
print_vt_shares "sizing end"
recover_print_table $before $after TT
puts [format "Cell area: %.1f um2 before, %.1f um2 after sizing, %d cells resized" $area_before [size_cell_area] [llength $resized]]
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Stop on a miss, or write the database
set tolerance 1.0
set slvt_limit 32
set rvt_floor 35
size_check $before $after $floors $tolerance $violations $slvt_limit $rvt_floor
write_db $::env(STAGE_OUTPUT)
