# Top floorplan

source [file join flow haro_rast setup.tcl]
source [file join flow haro_rast floorplan_lib.tcl]

# Read the netlist
read_verilog $::env(STAGE_INPUT)
link_design $block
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
    } elseif {$master eq $sram_master && [regexp {u_list_buf.*buffer\\?\[(\d)\\?\]\.u_list_(lo|hi)} $name -> buffer half]} {
        dict set list_srams $buffer $half $inst
    } elseif {$master eq $sram_master && [regexp {u_res_collect.*buffer\\?\[(\d)\\?\]} $name -> buffer]} {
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
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getWidth]]
set sram_height [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getHeight]]

# Grids, in um from the die's origin
# Macros stand on whole sites and on a common step of the M5 and M7 tracks (1.728 um) across,
# and on the M4 track step (0.048 um) upward, so that their pins lie on the top's tracks.
# Rows are 0.27 um tall.
set site_width 0.054
set row_height 0.27
set macro_step_x 1.728
set macro_step_y 0.048

# Columns from west to east
# List buffer 0 stands flush with the west edge, pins east; buffer 1 faces it across the logic
# channel; the array follows one macro gap further on; the result buffers face the collector.
set list_west_x $core_margin
set list_east_x [snap_up [expr {$list_west_x + $sram_width + $list_channel}] $macro_step_x]
set array_x [snap_up [expr {$list_east_x + $sram_width + $macro_gap}] $macro_step_x]
set column_pitch [snap_down [expr {$tile_width + $tile_channel}] $macro_step_x]
set array_east [expr {$array_x + ($tile_columns - 1) * $column_pitch + $tile_width}]
set result_x [snap_up [expr {$array_east + $collector_channel}] $macro_step_x]
set core_east [snap_up [expr {$result_x + $sram_width + $output_strip}] $site_width]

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
# router could not reach it with the lower SRAM abutting. No cell may stand in the gap.
set sram_gap 0.96
set sram_top_y [expr {$core_north - $sram_height}]
set sram_lower_y [expr {$sram_top_y - $sram_gap - $sram_height}]

# Place the list buffers, lo above hi, pins facing the logic channel
foreach buffer {0 1} x [list $list_west_x $list_east_x] orient {MY R0} {
    foreach half {lo hi} y [list $sram_top_y $sram_lower_y] {
        set sram [dict get $list_srams $buffer $half]
        place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orient -exact
        puts [format "List SRAM %s: %s at (%.3f, %.3f)" [$sram getName] $orient $x $y]
    }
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
foreach x [list $list_west_x $list_east_x $result_x] {
    odb::dbBlockage_create $block_db {*}[lmap value [list $x [expr {$sram_lower_y + $sram_height}] \
        [expr {$x + $sram_width}] $sram_top_y] { ord::microns_to_dbu $value }]
}

# Keep the top's M5 and M3 where the tiles' abstract leaves room
block_tile_metal

# Place the splat input's data pins at the list SRAMs' write pins
# Bits 127:0 go to the lo SRAMs and 255:128 to the hi ones; both columns have their write
# pins at the same heights, so each bit runs straight east over buffer 0 to the channel.
set west_sram [dict get $list_srams 0]
for {set bit 0} {$bit < 256} {incr bit} {
    set sram [dict get $west_sram [expr {$bit < 128 ? "lo" : "hi"}]]
    set y [pin_centre_y $sram "wd_in\[[expr {$bit % 128}]\]"]
    place_pin -pin_name "splat_in_data\[$bit\]" -layer $bus_pin_layer -location [list 0 $y] -force_to_die_boundary
}

# Place the result data pins between the result SRAMs' read pins
place_result_pins

# Place the handshakes and the south pins at release 1.1's places
# The SoC floorplan holds the macro's pins where release 1.1 has them. These pins were placed
# there by the pin placer, beside their buses and below the west region and the array's
# centre, and the placer would now move some with the netlist, so each is placed from the
# table of release 1.1's places.
source [file join flow haro_rast pins_release_1.1.tcl]

# Keep logic out of the tile channels, and give the channel stage its place
set stage_channel [lay_tile_channels]

# Fence the units by the data flow
# The splat input, scheduler and feeder fill the west region; the APB block its south part,
# below the list buffers; the collector and the output the east region. Placement releases
# these three fences after its first pass, so that repair and clock buffers can stand beside
# the cells they serve. The channel stage keeps its fence, and the buffers that serve only
# the stage join its group (channels.tcl).
fence_channel_stage $stage_channel
set list_bottom $sram_lower_y
fence west [list $core_margin $core_margin $array_x $core_north] {u_splat_in* u_bin_sched* u_rec_feed* u_list_buf*}
fence apb [list $core_margin $core_margin $array_x $list_bottom] {u_apb_regs* u_apb_reset*}
fence east [list $array_east $core_margin $core_east $core_north] {u_res_collect* u_res_out*}

# Place taps
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

write_db $::env(STAGE_OUTPUT)
