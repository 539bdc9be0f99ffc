# Compact top floorplan

source [file join flow haro_rast_c setup.tcl]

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
# The register behind a tile's rec_valid, past any inverters and buffers, tells the stage.
# Tiles fed from the channel stage take the two eastern columns; in each half the lower tile
# numbers take the western column, and the even one the south row.
proc broadcast_stage {tile} {
    set net [[$tile findITerm rec_valid] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set inputs {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set inputs [lmap pin [$driver getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
            }
        }
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    expr {[string match u_channel_stage* [$driver getName]] ? "far" : "near"}
}
set tile_order {}
foreach stage {near far} {
    foreach index [lsort -integer [dict keys $tiles]] {
        set tile [dict get $tiles $index]
        if {[broadcast_stage $tile] eq $stage} {
            lappend tile_order $tile
        }
    }
}

# Snap a length to a grid, both in um
proc snap_up {value grid} {
    expr {$grid * ceil($value / $grid - 1e-9)}
}
proc snap_down {value grid} {
    expr {$grid * floor($value / $grid + 1e-9)}
}
proc on_grid {value grid} {
    expr {abs($value / $grid - round($value / $grid)) < 1e-6}
}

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
set position 0
foreach tile $tile_order {
    set column [expr {$position / $tile_rows}]
    set row [expr {$position % $tile_rows}]
    set x [expr {$array_x + $column * $column_pitch}]
    set y [expr {$array_north_y - ($tile_rows - 1 - $row) * $row_pitch}]
    place_macro -macro_name [$tile getName] -location [list $x $y] -orientation R0 -exact
    puts [format "Tile %s: column %d, row %d at (%.3f, %.3f)" [$tile getName] $column $row $x $y]
    incr position
}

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

# Keep the top's straps and wires off M5 over the tiles
# The tile routes M1 to M6 and its abstract leaves gaps between its M5 shapes, which the
# top's grid and router would otherwise fill. The tiles' pins are on M4 and stay open.
set m5 [[ord::get_db_tech] findLayer M5]
foreach tile $tile_order {
    set box [$tile getBBox]
    odb::dbObstruction_create $block_db $m5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Keep the top's M3 off the first track inside each tile's west edge
# The tile's abstract leaves that track open beside its west pins, and the router led two nets
# onto it at each end of the pin block, where they shorted. Closed, it makes the router reach
# every west pin on M4 from the channel.
set m3 [[ord::get_db_tech] findLayer M3]
set m3_track_pitch 0.036
foreach tile $tile_order {
    set box [$tile getBBox]
    odb::dbObstruction_create $block_db $m3 [$box xMin] [$box yMin] \
        [expr {[$box xMin] + [ord::microns_to_dbu $m3_track_pitch]}] [$box yMax]
}

# Give the centre height of an instance's pin in um
proc pin_centre_y {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]
}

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
# Each output register takes bit i from either SRAM, so its pin sits midway between the two.
set upper [dict get $result_srams 0]
set lower [dict get $result_srams 1]
for {set bit 0} {$bit < 128} {incr bit} {
    set y [expr {([pin_centre_y $upper "rd_out\[$bit\]"] + [pin_centre_y $lower "rd_out\[$bit\]"]) / 2}]
    place_pin -pin_name "result_data\[$bit\]" -layer $bus_pin_layer -location [list $die_width $y] -force_to_die_boundary
}

# Place the handshakes and the south pins from the compact part's table
# The table keeps release 2.4's pins on their edges and layers, each moved with the region it
# serves: the south pins with the array, the handshakes on the west and east edges.
proc fixed_pin {name layer x1 y1 x2 y2} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pin $name of release 1.1's table is not a port of the top"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
        {*}[lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }]
    $bpin setPlacementStatus PLACED
}
source [file join flow haro_rast_c pins.tcl]

# Keep logic out of the tile channels
# Global placement avoids soft blockages, while repeaters and clock buffers can still be
# legalized into them. The channel west of the first far column holds the broadcast's
# channel stage instead, kept there by a fence that leaves room for the stage's clock
# branch; placement clears other logic out of it.
set array_south_y [expr {$array_north_y - ($tile_rows - 1) * $row_pitch}]
set near_columns [expr {[llength [lmap tile $tile_order { if {[broadcast_stage $tile] eq "near"} { set tile } else continue }]] / $tile_rows}]
set stage_channel {}
for {set column 0} {$column < $tile_columns - 1} {incr column} {
    set channel [list [expr {$array_x + $column * $column_pitch + $tile_width}] $array_south_y \
        [expr {$array_x + ($column + 1) * $column_pitch}] $core_north]
    if {$column == $near_columns - 1} {
        set stage_channel $channel
        continue
    }
    [odb::dbBlockage_create $block_db {*}[lmap value $channel { ord::microns_to_dbu $value }]] setSoft
}

# Centre the channel stage between the rows of its tiles
# Each stage register drives the same broadcast pin of two south and two north tiles, so it
# belongs halfway between the rows' pins. Over the whole channel the placer drew the registers
# south towards the feeder, up to 150 um from the north tiles, and one broadcast bit into tile 5
# took 650 ps across 25 repeaters. The fence now spans 80 um around the middle of the tiles'
# broadcast pins, and the rest of the channel is a channel like the others.
set broadcast_ys {}
foreach mterm [[[ord::get_db] findMaster $tile_master] getMTerms] {
    if {![string match rec_* [$mterm getName]]} continue
    set box [$mterm getBBox]
    lappend broadcast_ys [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
}
set stage_middle [expr {$array_south_y + $row_pitch / 2.0
    + ([tcl::mathfunc::min {*}$broadcast_ys] + [tcl::mathfunc::max {*}$broadcast_ys]) / 2.0}]
set stage_reach 40.0
lassign $stage_channel stage_x1 stage_y1 stage_x2 stage_y2
set stage_channel [list $stage_x1 [expr {$stage_middle - $stage_reach}] $stage_x2 [expr {$stage_middle + $stage_reach}]]
foreach channel [list [list $stage_x1 $stage_y1 $stage_x2 [lindex $stage_channel 1]] \
        [list $stage_x1 [lindex $stage_channel 3] $stage_x2 $stage_y2]] {
    [odb::dbBlockage_create $block_db {*}[lmap value $channel { ord::microns_to_dbu $value }]] setSoft
}
puts [format "Channel stage: fence from y %.2f to %.2f um, around the broadcast pins' middle" \
    [lindex $stage_channel 1] [lindex $stage_channel 3]]
for {set row 0} {$row < $tile_rows - 1} {incr row} {
    set bottom [expr {$array_south_y + $row * $row_pitch + $tile_height}]
    set channel [list $array_x $bottom $array_east [expr {$array_south_y + ($row + 1) * $row_pitch}]]
    [odb::dbBlockage_create $block_db {*}[lmap value $channel { ord::microns_to_dbu $value }]] setSoft
}
if {![llength $stage_channel]} {
    error "no tile is fed from the channel stage, so its channel is unknown"
}

# Keep a unit's cells within a box, in um
# Only the group's own cells may stand in the box.
proc fence {name box patterns} {
    global block_db
    set region [odb::dbRegion_create $block_db $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block_db getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts [format "Fence %s: %d cells from x %.2f to %.2f, y %.2f to %.2f um" $name $count {*}[lindex [list [lmap index {0 2 1 3} { lindex $box $index }]] 0]]
}

# Fence the units by the data flow
# The splat input, scheduler and feeder fill the west region; the APB block its south part,
# below the list column; the collector and the output the collector channel. Placement releases
# these three fences after its first pass, so that repair and clock buffers can stand beside
# the cells they serve. The channel stage keeps its fence, and the buffers that serve only
# the stage join its group (channels.tcl).
fence channel_stage $stage_channel {u_channel_stage*}

# Keep the stage's output inverters with its registers
# The kit's scan flops have only QN, so each stage register reaches the tiles through an
# inverter of synthesis's own naming. Outside the group, global placement kept it out of the
# channel and put it in the south strip, and a broadcast bit ran from its register 87 um south
# to the inverter and 180 um north again to tile 7.
set stage_group [$block_db findGroup channel_stage]
set stage_inverters 0
foreach inst [$stage_group getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {![$load isInputSignal] || [$cell getGroup] ne "NULL" || ![regexp {^(INV|BUF)} [[$cell getMaster] getName]]} continue
            $stage_group addInst $cell
            incr stage_inverters
        }
    }
}
puts "Fence channel_stage: $stage_inverters inverters and buffers behind its registers joined"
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
