# Top routing

source [file join flow haro_rast setup.tcl]
source [file join flow lib reports.tcl]
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Free the tiles' buses and the nets behind their repeaters of their layer range
# Over the tiles only M6 and M7 are open anyway, and beside the array the results' vertical
# runs down to the collector need M3 and M5 as well.
set signal_nets [lmap net [[ord::get_db_block] getNets] { if {[$net isSpecial]} continue else { $net getName } }]
set_net_routing -reset [get_nets $signal_nets]
set report_dir [file join $::env(STAGE_DIR) reports]
file mkdir $report_dir
set output_root [file rootname $::env(STAGE_OUTPUT)]
set rcx_rules [file join $kit_platform rcx_patterns.rules]
set hold_margin 10

# Route globally and read the congestion
# Congestion is accepted here so that the report and the database are written; the overflow
# then stops the stage below.
with_output_to_variable text {
    global_route -allow_congestion -congestion_report_file [file join $report_dir congestion.rpt] -verbose
}
puts $text
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> horizontal vertical overflow]} {
    error "global routing printed no congestion total"
}
puts "Global route overflow: $overflow tracks (at most $horizontal horizontal and $vertical vertical on one gcell edge)"
write_guides [file join $report_dir global.guide]
report_band_usage "global route" [file join $report_dir global.guide]

# Repair timing on the global routes
# The clock tree stays where it stands; logic that the repair builds in a channel is moved out,
# and a repair that only sizes, buffers and swaps pins wins back what that costs. The repair
# sizes first and then buffers, without rebuilding logic: at 0.833 ns a full repair twice
# reached its margin by sizing, went on to rebuild logic, and was taken back whole when timed
# in full (-82 ps left on a broadcast bit into tile 3).
estimate_parasitics -global_routing
report_corner_slack "global route"
global_route -start_incremental
repair_timing -setup -setup_margin 10 -sequence {size swap vt_swap}
repair_timing -setup -setup_margin 10 -sequence {size buffer swap vt_swap}
repair_timing -hold -hold_margin $hold_margin
if {[clear_channels]} {
    detailed_placement
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 10 -sequence {size buffer swap}
    repair_timing -hold -hold_margin $hold_margin
    clear_channels
}
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
report_corner_slack "global route repair"
report_clock_tree "global route repair"
report_tile_clocks "global route repair"
print_vt_shares "global route"
write_db ${output_root}_global.odb

# Go on to detailed routing only without overflow and with timing nearly met
# A miss of 2% of the period is left to the repair on extracted wires.
set setup_slack [worst_slack -max]
if {$overflow > 0} {
    error "global route overflows by $overflow tracks, see [file join $report_dir congestion.rpt]"
}
if {$setup_slack < -20} {
    error [format "setup misses by %.1f ps on the global routes" $setup_slack]
}

# Route in detail
detailed_route -output_drc [file join $report_dir route_drc.rpt] -verbose 1
set violations [detailed_route_num_drvs]
puts "Detailed route: $violations violations left by the router"

# Repair timing on extracted wires
# Each round routes again and extracts, so the hold margin is met on the real wires. The
# setup margin keeps the result paths from the western tiles, which lost over 100 ps from
# global to detailed routing, well clear of the recovery stage's floor.
repair_routed_timing -setup_margin 40 -hold_margin $hold_margin -extract_args [list -ext_model_file $rcx_rules]
detailed_route -check_only -output_drc [file join $report_dir route_drc.rpt]
set violations [detailed_route_num_drvs]
puts "Detailed route after repair: $violations violations"

# Route once more where the repair's last round left violations
# A further call goes on from the wires that stand.
if {$violations > 0} {
    detailed_route -output_drc [file join $report_dir route_drc.rpt] -verbose 1
    set violations [detailed_route_num_drvs]
    puts "Detailed route after a further pass: $violations violations"
}
global_connect
report_band_usage "detailed route"

# Write the routed database before extraction
write_db $::env(STAGE_OUTPUT)
write_def ${output_root}.def

# Report on extracted wires
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_corner_slack "detailed route"
report_clock_tree "detailed route"
report_tile_clocks "detailed route"
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
print_vt_shares "detailed route"

# Stop on router violations
if {$violations > 0} {
    error "$violations routing violations remain, see [file join $report_dir route_drc.rpt]"
}
