# Compact top floorplan

source [file join flow haro_rast_c setup.tcl]
source [file join flow haro_rast floorplan_lib.tcl]

# Read the netlist
read_verilog $::env(STAGE_INPUT)
link_design $design
read_constraints $func_sdc
print_vt_shares synthesis

# Swap every flop for its scan twin
scan_swap_flops $scan_enable

# Find the macros by master and name
set block_db [ord::get_db_block]
set tiles {}
set list_srams {}
set result_srams {}
foreach inst [$block_db getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $tile_master && [regexp {tile\\?\[(\d+)\\?\]} $name -> index]} {
        dict set tiles $index $inst
    } elseif {$master eq $list_master && [regexp {u_list_buf.*buffer\\?\[(\d)\\?\]\.u_list\.} $name -> buffer]} {
        dict set list_srams $buffer $inst
    } elseif {$master eq $result_master && [regexp {u_res_collect.*buffer\\?\[(\d)\\?\]} $name -> buffer]} {
        dict set result_srams $buffer $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "macro $name ($master) has no place in the floorplan"
    }
}
if {[dict size $tiles] != $tile_columns * $tile_rows || [dict size $list_srams] != 2 || [dict size $result_srams] != 2} {
    error "expected [expr {$tile_columns * $tile_rows}] tiles, 2 list buffers and 2 result buffers"
}

# Order the tiles by the broadcast stage that feeds them
set tile_order [order_tiles $tiles]

# Macro sizes
set tile_width [ord::dbu_to_microns [[[ord::get_db] findMaster $tile_master] getWidth]]
set tile_height [ord::dbu_to_microns [[[ord::get_db] findMaster $tile_master] getHeight]]
set list_width [ord::dbu_to_microns [[[ord::get_db] findMaster $list_master] getWidth]]
set result_width [ord::dbu_to_microns [[[ord::get_db] findMaster $result_master] getWidth]]
set sram_height [ord::dbu_to_microns [[[ord::get_db] findMaster $list_master] getHeight]]
if {[ord::dbu_to_microns [[[ord::get_db] findMaster $result_master] getHeight]] != $sram_height} {
    error "the list and result SRAMs differ in height, so their columns' gaps differ"
}

# Grids, in um from the die's origin
# Macros stand on whole sites and on a common step of the M5 and M7 tracks (1.728 um) across,
# and on the M4 track step (0.048 um) upward, so that their pins lie on the top's tracks.
# Rows are 0.27 um tall.
set site_width 0.054
set row_height 0.27
set macro_step_x 1.728
set macro_step_y 0.048

# Columns from west to east
# The list column stands flush with the west edge, pins east, and the array follows across the
# west channel. The result column faces the collector channel and stands flush with the east
# edge: the core ends on the first whole site past its east side, under a site's width away.
set list_x $core_margin
set array_x [snap_up [expr {$list_x + $list_width + $west_channel}] $macro_step_x]
set column_pitch [snap_down [expr {$tile_width + $tile_channel}] $macro_step_x]
set array_east [expr {$array_x + ($tile_columns - 1) * $column_pitch + $tile_width}]
set result_x [snap_up [expr {$array_east + $collector_channel}] $macro_step_x]
set core_east [expr {$core_margin + [snap_up [expr {$result_x + $result_width - $core_margin}] $site_width]}]
puts [format "Columns: list at %.3f, array at %.3f to %.3f, result at %.3f um; west channel %.2f um, collector channel %.2f um" \
    $list_x $array_x $array_east $result_x [expr {$array_x - $list_x - $list_width}] [expr {$result_x - $array_east}]]

# Rows of the array from south to north
# The north row and the SRAMs are flush with the core's north edge. That edge is found on the
# row grid where it also puts the tiles and the SRAMs on their step; the south row keeps the
# south strip below it.
set row_pitch [snap_down [expr {$tile_height + $tile_channel}] $macro_step_y]
set core_north [expr {$core_margin + [snap_up [expr {$south_strip + $row_pitch * ($tile_rows - 1) + $tile_height}] $row_height]}]
while {![on_grid [expr {$core_north - $tile_height}] $macro_step_y] || ![on_grid [expr {$core_north - $sram_height}] $macro_step_y]} {
    set core_north [expr {$core_north + $row_height}]
}
set array_north_y [expr {$core_north - $tile_height}]

# Outline
set die_width [expr {$core_east + $core_margin}]
set die_height [expr {$core_north + $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_east $core_north] -site $kit_site
source [file join $kit_platform openRoad make_tracks.tcl]
puts [format "Outline: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
    [expr {$core_east - $core_margin}] [expr {$core_north - $core_margin}]]

# Place the tiles, each column from south to north
place_tiles

# Stack the SRAMs of a column a little apart
# The upper SRAM's lowest pin lies 48 nm above its edge, beside its own supply rail, and the
# router could not reach it with the lower SRAM abutting. The gap is 20 M4 tracks, and no cell
# may stand in it.
set sram_gap 0.96
set sram_top_y [expr {$core_north - $sram_height}]
set sram_lower_y [expr {$sram_top_y - $sram_gap - $sram_height}]

# Place the list buffers, 0 above 1, pins facing the west channel
foreach buffer {0 1} y [list $sram_top_y $sram_lower_y] {
    set sram [dict get $list_srams $buffer]
    place_macro -macro_name [$sram getName] -location [list $list_x $y] -orientation MY -exact
    puts [format "List SRAM %s: MY at (%.3f, %.3f)" [$sram getName] $list_x $y]
}

# Place the result buffers in one column, pins facing the collector
foreach buffer {0 1} y [list $sram_top_y $sram_lower_y] {
    set sram [dict get $result_srams $buffer]
    place_macro -macro_name [$sram getName] -location [list $result_x $y] -orientation R0 -exact
    puts [format "Result SRAM %s: R0 at (%.3f, %.3f)" [$sram getName] $result_x $y]
}
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
foreach {x width} [list $list_x $list_width $result_x $result_width] {
    odb::dbBlockage_create $block_db {*}[lmap value [list $x [expr {$sram_lower_y + $sram_height}] \
        [expr {$x + $width}] $sram_top_y] { ord::microns_to_dbu $value }]
}

# Keep the top's M5 and M3 where the tiles' abstract leaves room
block_tile_metal

# Place the splat input's data pins between the list SRAMs' write pins
# The input register of bit i writes bit i of both SRAMs, so its pin sits midway between the two
# and each bit runs straight east over the column to the channel.
set upper [dict get $list_srams 0]
set lower [dict get $list_srams 1]
for {set bit 0} {$bit < 256} {incr bit} {
    set y [expr {([pin_centre_y $upper "wd_in\[$bit\]"] + [pin_centre_y $lower "wd_in\[$bit\]"]) / 2}]
    place_pin -pin_name "splat_in_data\[$bit\]" -layer $bus_pin_layer -location [list 0 $y] -force_to_die_boundary
}

# Place the result data pins between the result SRAMs' read pins
place_result_pins

# Place the handshakes and the south pins from the compact part's table
# The table keeps release 2.4's pins on their edges and layers, each moved with the region it
# serves: the south pins with the array, the handshakes on the west and east edges.
source [file join flow haro_rast_c pins.tcl]

# Keep logic out of the tile channels, and give the channel stage its place
set stage_channel [lay_tile_channels]

# Fence the units by the data flow
# The splat input, scheduler and feeder fill the west region; the APB block its south part,
# below the list column; the collector and the output the collector channel. Placement releases
# these three fences after its first pass, so that repair and clock buffers can stand beside
# the cells they serve. The channel stage keeps its fence, and the buffers that serve only
# the stage join its group (channels.tcl).
fence_channel_stage $stage_channel
set list_bottom $sram_lower_y
fence west [list $core_margin $core_margin $array_x $core_north] {u_splat_in* u_bin_sched* u_rec_feed* u_list_buf*}
fence apb [list $core_margin $core_margin $array_x $list_bottom] {u_apb_regs* u_apb_reset*}
fence east [list $array_east $core_margin $core_east $core_north] {u_res_collect* u_res_out*}
puts [format "Regions: west channel %.2f um wide, %.2f x %.2f um below the list column, collector channel %.2f um wide" \
    [expr {$array_x - $list_x - $list_width}] [expr {$array_x - $core_margin}] [expr {$list_bottom - $core_margin}] \
    [expr {$result_x - $array_east}]]

# Place taps
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

write_db $::env(STAGE_OUTPUT)
