# Top floorplan procedures

# Give the broadcast stage that feeds a tile, near or far
# The register behind a tile's rec_valid, past any inverters and buffers, tells the stage.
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

# Order the tiles by the broadcast stage that feeds them
# Tiles fed from the channel stage take the eastern columns; in each half the lower tile numbers
# take the western column, and the even one the south row.
proc order_tiles {tiles} {
    set tile_order {}
    foreach stage {near far} {
        foreach index [lsort -integer [dict keys $tiles]] {
            set tile [dict get $tiles $index]
            if {[broadcast_stage $tile] eq $stage} {
                lappend tile_order $tile
            }
        }
    }
    return $tile_order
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

# Place the tiles, each column from south to north
proc place_tiles {} {
    global tile_order tile_rows array_x column_pitch array_north_y row_pitch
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
}

# Keep the top's M5 and M3 where the tiles' abstract leaves room
proc block_tile_metal {} {
    global block_db tile_order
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
}

# Give the centre height of an instance's pin in um
proc pin_centre_y {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place the result data pins between the result SRAMs' read pins
# Each output register takes bit i from either SRAM, so its pin sits midway between the two.
proc place_result_pins {} {
    global result_srams bus_pin_layer die_width
    set upper [dict get $result_srams 0]
    set lower [dict get $result_srams 1]
    for {set bit 0} {$bit < 128} {incr bit} {
        set y [expr {([pin_centre_y $upper "rd_out\[$bit\]"] + [pin_centre_y $lower "rd_out\[$bit\]"]) / 2}]
        place_pin -pin_name "result_data\[$bit\]" -layer $bus_pin_layer -location [list $die_width $y] -force_to_die_boundary
    }
}

# Place a pin from a table of fixed places, in um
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

# Lay the tile channels and the channel stage's place, and give the stage's fence box
proc lay_tile_channels {} {
    global array_east array_north_y array_x block_db column_pitch core_north row_pitch tile_columns
    global tile_height tile_master tile_order tile_rows tile_width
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
    return $stage_channel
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

# Fence the channel stage in its box, with the inverters behind its registers
proc fence_channel_stage {stage_channel} {
    global block_db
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
}
