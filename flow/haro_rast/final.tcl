# Top fill and final views

source [file join flow $::env(BLOCK) setup.tcl]
source [file join flow lib reports.tcl]
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set report_dir [file join $::env(STAGE_DIR) reports]
file mkdir $report_dir
set output_root [file rootname $::env(STAGE_OUTPUT)]
set rcx_rules [file join $kit_platform rcx_patterns.rules]

# Count the taps, which fill must leave in place
proc count_taps {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            incr count
        }
    }
    return $count
}
set taps [count_taps]

# Fill every gap in the rows
# The filler takes each gap's flavour from its neighbours, so every flavour is offered.
# Decaps go first and plain fillers take the gaps of one and two sites. The gaps between
# stacked SRAMs stay empty under their placement blockages.
set fill_cells {}
foreach suffix [kit_vt_suffixes $flow_vts] {
    foreach size {10 6 4 2 1} {
        lappend fill_cells DECAPx${size}_ASAP7_75t_$suffix
    }
    lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fill_cells
global_connect

# Check placement, supplies, wiring and taps
check_placement -verbose
check_supplies
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc [file join $report_dir final_drc.rpt]
set violations [detailed_route_num_drvs]
check_antennas
set taps_left [count_taps]
puts "Final checks: $violations routing violations, $wiring_faults wiring faults, $taps_left of $taps taps kept"
if {$violations > 0 || $wiring_faults > 0 || $taps_left != $taps} {
    error "final checks failed"
}

# Write the database, DEF and netlist
write_db $::env(STAGE_OUTPUT)
write_def ${output_root}.def
write_verilog ${output_root}.v

# Extract, write the parasitics and report on them
extract_parasitics -ext_model_file $rcx_rules
write_spef ${output_root}.spef
read_spef ${output_root}.spef
report_corner_slack final
report_clock_tree final
report_tile_clocks final
report_band_usage final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
print_vt_shares final
