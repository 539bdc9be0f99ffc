# Compact top settings

source [file join flow haro_rast setup.tcl]

# Part and module
# The compact part builds the standard part's module under a name of its own.
set block haro_rast_c
set design haro_rast
set func_sdc constraints/haro_rast_c/func.sdc
set shift_sdc constraints/haro_rast_c/shift.sdc

# Read the list buffers' macro
# Its view is typical only too, as the result buffers' is.
set list_master fakeram7_256x256
set result_master fakeram_256x128
set sram_masters [list $list_master $result_master]
read_lef [file join $kit_lef_dir $list_master.lef]
foreach corner {slow fast} {
    read_liberty -corner $corner [file join $kit_lib_dir $list_master.lib]
}

# Regions around the array
# One list column stands flush with the west edge and one result column flush with the east
# edge. The west channel holds the splat input, scheduler, feeder and the list buffers' logic
# beside one SRAM face; the collector channel holds the collector and the output registers.
set west_channel 22.0
set collector_channel 16.0
