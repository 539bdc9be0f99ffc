# Top Vt recovery

source [file join flow $::env(BLOCK) setup.tcl]
source [file join flow lib recover.tcl]
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set rcx_rules [file join $kit_platform rcx_patterns.rules]

# Time the routed top on extracted wires
# Leakage is ranked at the typical corner, where sign-off reads power.
read_constraints_extracted $func_sdc $rcx_rules
set leakage_corner TT
set leakage [recover_leakage $leakage_corner $flow_vts]
set before [recover_figures $leakage]
print_vt_shares "recovery start"

# Set the floors
# The top's own cells were over 95% RVT before the stage and their leakage is a few uW, so
# the setup margin is kept wide: sign-off read the result collector's select paths 10 ps
# below this timing, and flat timing reads paths into and out of the tiles a few ps lower
# still. The hold margin is the one that the clock tree stage repaired to, for the SRAMs'
# inputs.
set setup_margin 45
set hold_margin 10
set floors [recover_floors $before $setup_margin $hold_margin]

# Move cells to RVT, then the SLVT cells left to LVT
set batch_size 1000
recover_pass RVT [recover_candidates {LVT SLVT} RVT $leakage] $floors $batch_size
recover_pass LVT [recover_candidates {SLVT} LVT $leakage] $floors $batch_size

# Extract again and compare
extract_parasitics -for_timing -ext_model_file $rcx_rules
set after [recover_figures $leakage]
print_vt_shares "recovery end"
recover_print_table $before $after $leakage_corner
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# Stop on a miss, or write the database
set slvt_limit 32
set rvt_floor 35
recover_check $before $after $slvt_limit $rvt_floor
write_db $::env(STAGE_OUTPUT)
