# Synthesis of one level

# Read the settings from make
# A part may build a module of another name, as the compact part builds haro_rast.
set block $::env(BLOCK)
set top $::env(SYNTH_TOP)
set out_dir $::env(STAGE_DIR)
set report_dir [file join $out_dir reports]
file mkdir $report_dir
source [file join flow lib kit.tcl]
set_thread_count [lindex $argv 0]

# Read the libraries, slow corner
# The first file sets the units (ps, fF). Macros' views follow the cells.
foreach lib [kit_liberty SS $::env(SYNTH_VTS)] {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $kit_tech_lef
foreach lef [kit_cell_lefs $::env(SYNTH_VTS)] {
    read_lef $lef
}
foreach lef $::env(SYNTH_MACRO_LEFS) {
    read_lef $lef
}
set_dont_use [concat $kit_dont_use $kit_synthesis_dont_use]
set tie_vt [lindex [kit_vt_suffixes [lindex $::env(SYNTH_VTS) 0]] 0]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$tie_vt H] -low [list TIELOx1_ASAP7_75t_$tie_vt L] -per_port

# Read the RTL
# Each module sits in a file of its own name, so only the modules below the top are read.
read_rtl -top $top -library_dir $::env(SYNTH_LIBRARY_DIR) {*}$::env(SYNTH_SOURCES)
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}

# Keep every register of the text
# Sign-off's check of the RTL pairs registers with the text by name, so none may be merged,
# dropped as constant or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $::env(SYNTH_RESETS)

# Read the functional constraints
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# Gate the clocks of registers with a load enable, where the level names a gate cell
# The inferred gates' test enables are tied off here; the floorplan joins them to the scan
# enable. The hints tell the equivalence checker which enables became gates.
set clock_gate $::env(SYNTH_CLOCK_GATE)
if {$clock_gate ne ""} {
    set_clock_gating -cells $clock_gate
}

# Build and write
synthesize -effort $::env(SYNTH_EFFORT) -stages [file join $out_dir synth_stages]
write_netlist $::env(STAGE_OUTPUT)
if {$clock_gate ne ""} {
    write_hints [file join $out_dir synth_stages]
}
report_results > [file join $report_dir synth_results.txt]
report_cell_usage > [file join $report_dir synth_cells.txt]
report_checks -path_count 5 > [file join $report_dir synth_paths.txt]
report_estimate > [file join $report_dir synth_estimate.txt]
report_results
