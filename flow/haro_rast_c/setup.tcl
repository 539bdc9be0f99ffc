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
# The flow's estimate of a tile's offset lies 13 to 23 ps from the one that sign-off's parasitics
# give, differently for each tile and layout, and a tile reads 0.5 to 13 ps earlier at FF than at
# SS. Each aim is the last aim less 1.22 times the mid-point of the tile's SS and FF offsets on the
# last layout, since a tile's FF offset moves about 0.63 times as far as its SS offset. These come
# from run haro_rast_c-5, whose mid-points lay at +0.3 to +12.3 ps with the aims of run -4.
set tile_trim_aims [dict create \
    {tile\[0\].u_tile} 14.4 {tile\[1\].u_tile} 20.3 {tile\[2\].u_tile} 18.7 {tile\[3\].u_tile} 17.1 \
    {tile\[4\].u_tile} 12.4 {tile\[5\].u_tile} 16.7 {tile\[6\].u_tile} 19.9 {tile\[7\].u_tile} 21.8]

# Give the collector a spare group in the tile channel nearest its cells
# Its capture registers stand beside the tiles, and on the first compact top the centre of its
# cells lay among the tiles at (258.2, 95.1) um, 49.8 um from the nearest cluster of the collector
# channel, against the spare list's 40 um.
set spare_channel_units {collector}
