# Flat timing across the hierarchy

# Read the settings
# FLAT_MODE is func or shift, FLAT_CORNER is SS or FF; netlists and parasitics come from the
# final layouts and sign-off's extraction of each level.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)
set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir
source [file join flow lib kit.tcl]

# Stop on a missing input
foreach input [list $top_netlist $tile_netlist $top_spef $tile_spef] {
    if {![file exists $input]} {
        puts "flat_timing: FAIL missing input $input"
        exit 1
    }
}

# Read the cells and macros of the corner
puts "flat_timing: $mode at $corner"
foreach lib [kit_liberty $corner {RVT LVT SLVT}] {
    read_liberty $lib
}
read_liberty [file join $kit_lib_dir fakeram_256x128.lib]

# Link both levels flat
read_verilog $tile_netlist
read_verilog $top_netlist
link_design haro_rast

# Annotate the top and every tile copy
read_spef $top_spef
set tiles [get_cells -filter "ref_name == rast_tile" *]
if {[llength $tiles] == 0} {
    puts "flat_timing: FAIL no rast_tile instance in $top_netlist"
    exit 1
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
}
puts "flat_timing: [llength $tiles] tiles annotated"

# Read the top's constraints as after the clock tree
set ::clock_tree_built 1
read_sdc constraints/haro_rast/$mode.sdc
set_propagated_clock [all_clocks]

# Report the worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file join $report_dir setup_${mode}_${corner}.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [file join $report_dir hold_${mode}_${corner}.rpt]

# Judge the figures
# The timer's commands give slack in the SDC's unit, ps; its internal calls would give seconds.
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
puts [format "FLAT %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $mode $corner $setup_wns $setup_tns $hold_wns]
if {$setup_wns < 0 || $hold_wns < 0} {
    puts "flat_timing: FAIL $mode $corner"
    exit 1
}
puts "flat_timing: PASS $mode $corner"
