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

# Tile clock trim after routing
# On the first compact top a BUFx2 feed spread its tile's clock 14 to 16 ps between SS and FF
# (tile 0 at +2.0 ps and -12.0 ps from the top's registers), and the delay buffers of tiles 1
# and 3, timed on estimated wires, left them 11.9 and 7.7 ps late once routed. Feeds keep BUFx3
# or stronger, and a second round trims again on the routed wires.
set trim_rounds 2
set trim_feed_bar {BUFx2_ASAP7_75t_L}

# Aim each tile at the middle of its own SS and FF offsets
# Run haro_rast_c-3, trimmed at 25 ps, read the tiles' SS and FF offsets from the top's registers
# with sign-off's parasitics and their mid-points at -3.6 to +3.6 ps. A tile's FF offset moves
# about 0.63 times as far as its SS offset, so each aim moves 1.22 times its mid-point earlier.
set tile_trim_aims [dict create \
    {tile\[0\].u_tile} 29.3 {tile\[1\].u_tile} 20.6 {tile\[2\].u_tile} 26.3 {tile\[3\].u_tile} 22.9 \
    {tile\[4\].u_tile} 20.6 {tile\[5\].u_tile} 23.2 {tile\[6\].u_tile} 23.9 {tile\[7\].u_tile} 24.3]
