# Top abstract and timing views

source [file join flow lib kit.tcl]
source [file join flow lib checks.tcl]

# The part that BLOCK names, standard or compact; the view's cell keeps the module's name
set block $::env(BLOCK)
set func_sdc constraints/$block/func.sdc
set sram_masters {fakeram_256x128 fakeram7_256x256}
set view_dir [file join $::env(STAGE_DIR) abstract]
file mkdir $view_dir

# Read one corner only
# Each corner's view is written in a session of its own, so that no view takes another
# corner's clock-to-output.
set corner $::env(ABSTRACT_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set flow_vts {RVT LVT SLVT}
define_corners $corner
foreach lib [kit_liberty $process $flow_vts] {
    read_liberty -corner $corner $lib
}
foreach master $sram_masters {
    read_liberty -corner $corner [file join $kit_lib_dir $master.lib]
}
read_liberty -corner $corner [file join build rast_tile abstract rast_tile_[string tolower $process].lib]
read_lef $kit_tech_lef
foreach lef [kit_cell_lefs $flow_vts] {
    read_lef $lef
}
foreach master $sram_masters {
    read_lef [file join $kit_lef_dir $master.lef]
}
read_lef [file join build rast_tile abstract rast_tile.lef]
read_db $::env(STAGE_INPUT)

# Write the LEF once, with the slow view
if {$corner eq "slow"} {
    write_abstract_lef [file join $view_dir $block.lef]
}

# Read the functional constraints without driving cells
# A driving cell on an input would be counted into every arc of the view and again by the
# chip's own driver, so set_driving_cell is muted while the SDC is read.
set ::clock_tree_built 1
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_constraints $func_sdc
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Extract the routed wires and write the view
source [file join $kit_platform setRC.tcl]
extract_parasitics -for_timing -ext_model_file [file join $kit_platform rcx_patterns.rules]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set view_name ${block}_[string tolower $process]
write_timing_model -library_name $view_name [file join $view_dir $view_name.lib]
puts "Abstract: $corner view of $block written to $view_dir"
