# Tile routing

source [file join flow rast_tile setup.tcl]
source [file join flow lib reports.tcl]
source [file join flow lib size.tcl]
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir [file join $::env(STAGE_DIR) reports]
file mkdir $report_dir
set output_root [file rootname $::env(STAGE_OUTPUT)]
set rcx_rules [file join $kit_platform rcx_patterns.rules]
set hold_margin 6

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

# Repair timing on the global routes
estimate_parasitics -global_routing
report_corner_slack "global route"
global_route -start_incremental
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin
set port_hold_margin [expr {$hold_margin + 4}]
size_port_paths {rec_* pix_* scan_in*} 10 $port_hold_margin
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
report_corner_slack "global route repair"
report_clock_tree "global route repair"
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
# Each round routes again and extracts, so the hold margin is met on the real wires. The setup
# margin keeps the record inputs' budget paths some 4 ps clear of sign-off's floor, where a
# margin of 5 ps left them at +2.4 ps.
repair_routed_timing -setup_margin 10 -hold_margin $hold_margin -extract_args [list -ext_model_file $rcx_rules]
detailed_route -check_only -output_drc [file join $report_dir route_drc.rpt]
set violations [detailed_route_num_drvs]
puts "Detailed route after repair: $violations violations"
global_connect

# Keep the band of M6 free of signal wires
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set intruders [band_wires $band_layer [expr {$die_height * $band_bottom_share}] [expr {$die_height * $band_top_share}]]
puts "Band: [llength $intruders] nets have wires on $band_layer in the band"

# Write the routed database before extraction
write_db $::env(STAGE_OUTPUT)
write_def ${output_root}.def

# Report on extracted wires
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_corner_slack "detailed route"
report_clock_tree "detailed route"
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
print_vt_shares "detailed route"

# Stop on router violations and wires in the band
if {[llength $intruders]} {
    error "signal wires in the band of $band_layer: [lrange $intruders 0 9]"
}
if {$violations > 0} {
    error "$violations routing violations remain, see [file join $report_dir route_drc.rpt]"
}
