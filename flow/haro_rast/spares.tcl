# Top spare regions

# Cells of the channel stage's spare group
# The channels take repeaters alone, so the group holds the cluster's inverters and buffers, and
# its low tie stands outside the channel.
set stage_spare_mix {
    inv     INVx1   2
    inv_x4  INVx4   2
    buf     BUFx2   2
    buf_x4  BUFx4   2
    tie_lo  TIELOx1 1
}

# Units of the top's own logic, for the spare list's distances
# Each entry gives the unit's name, its label and the patterns of its instance names. Synthesis
# keeps those names on the unit's registers and a few gates. A macro that a pattern matches
# counts by the cells that drive its inputs, so the list buffers are the cells that drive their
# SRAMs' address, enables and data.
set spare_units {
    list      "list buffers"       {u_list_buf*}
    splat     "splat input"        {u_splat_in*}
    scheduler "bin scheduler"      {u_bin_sched*}
    feeder    "feeder"             {u_rec_feed*}
    stage     "channel stage"      {u_channel_stage*}
    collector "result collector"   {u_res_collect*}
    output    "result output"      {u_res_out*}
    apb       "APB block"          {u_apb_regs* u_apb_reset*}
}

# List the spare clusters over the top's own logic regions
# The regions are found from the macros. The list buffers' two SRAM columns stand west of the
# tile array and the result buffers' column east of it, all flush with the north edge, and the
# south strip runs below them all. The logic gathers in the channels beside the SRAM columns,
# in the blocks below those columns, and in the south strip, where the APB block stands by its
# pins under the first tile column. Each region is shrunk by a margin on every side, which
# keeps the clusters clear of the SRAMs' pins, the tiles' pins and the channels between tiles,
# and clusters stand on a grid of about the pitch inside it. The channel stage gets a group of
# its own (top_stage_spares). Returns the cluster list for spare_place.
proc top_spare_clusters {pitch margin} {
    global tile_master sram_masters
    set block [ord::get_db_block]

    # Collect the macros' boxes in um
    set tiles {}
    set srams {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        set box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
        if {$master eq $tile_master} {
            lappend tiles $box
        } elseif {$master in $sram_masters} {
            lappend srams $box
        }
    }
    set core [$block getCoreArea]
    lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }] \
        core_x1 core_y1 core_x2 core_y2

    # Find the array, its first column and the SRAM columns
    set array_x1 [tcl::mathfunc::min {*}[lmap box $tiles { lindex $box 0 }]]
    set array_y1 [tcl::mathfunc::min {*}[lmap box $tiles { lindex $box 1 }]]
    set array_x2 [tcl::mathfunc::max {*}[lmap box $tiles { lindex $box 2 }]]
    set first_column_x2 [tcl::mathfunc::min {*}[lmap box $tiles { lindex $box 2 }]]
    set columns [dict create]
    foreach box $srams {
        lassign $box x1 y1 x2 y2
        set key [format %.3f $x1]
        if {[dict exists $columns $key]} {
            lassign [dict get $columns $key] - low - high
            set y1 [expr {min($y1, $low)}]
            set y2 [expr {max($y2, $high)}]
        }
        dict set columns $key [list $x1 $y1 $x2 $y2]
    }
    set west {}
    set east {}
    foreach box [lsort -real -index 0 [dict values $columns]] {
        if {[lindex $box 2] <= $array_x1} {
            lappend west $box
        } elseif {[lindex $box 0] >= $array_x2} {
            lappend east $box
        }
    }
    if {[llength $west] == 1 && [llength $east] == 1} {
        set regions [compact_spare_regions [lindex $west 0] [lindex $east 0] $core_y1 $array_x1 $array_y1 $array_x2]
    } elseif {[llength $west] == 2 && [llength $east] == 1} {
        lassign [lindex $west 0] - - list_west_x2 -
        lassign [lindex $west 1] list_east_x1 list_y1 list_east_x2 list_y2
        lassign [lindex $east 0] result_x1 result_y1 result_x2 result_y2

        # Regions by unit, from west to east
        # The scheduler's block leaves out the part below the first SRAM column, the die's corner,
        # which no unit reaches. The APB region is the south strip below the feeder's channel and
        # the first tile column, beside the APB pins (release 1.1's places).
        set regions [list \
            list      [list $list_west_x2 $list_y1 $list_east_x1 $list_y2] \
            feeder    [list $list_east_x2 $list_y1 $array_x1 $list_y2] \
            scheduler [list $list_west_x2 $array_y1 $array_x1 $list_y1] \
            apb       [list $list_east_x2 $core_y1 $first_column_x2 $array_y1] \
            south     [list $first_column_x2 $core_y1 $array_x2 $array_y1] \
            collector [list $array_x2 $result_y1 $result_x1 $result_y2] \
            result    [list $array_x2 $array_y1 $core_x2 $result_y1] \
            output    [list $result_x2 $result_y1 $core_x2 $result_y2]]
    } else {
        error "spares: expected one or two SRAM columns west of the array and one east of it"
    }
    set clusters {}
    foreach {name box} $regions {
        lassign $box x1 y1 x2 y2
        set inner [list [expr {$x1 + $margin}] [expr {$y1 + $margin}] [expr {$x2 - $margin}] [expr {$y2 - $margin}]]
        puts [format "Spare region %s: x %.2f to %.2f, y %.2f to %.2f um" $name {*}[lmap index {0 2 1 3} { lindex $inner $index }]]
        lappend clusters {*}[spare_grid $name $inner $pitch]
    }
    lappend clusters [top_stage_spares $margin]
    return $clusters
}

# List the spare groups of the units that the settings give a channel group
# Placement calls this once timing-driven placement has put the units' cells in their places.
proc top_channel_spare_groups {margin} {
    global spare_channel_units spare_units
    set clusters {}
    foreach {unit label patterns} $spare_units {
        if {$unit in $spare_channel_units} {
            lappend clusters [top_unit_channel_spares $unit $patterns $margin]
        }
    }
    return $clusters
}

# Give a unit's spare group in the tile channel nearest its cells
# A unit whose cells spread over the array, as the compact part's collector does with its capture
# registers beside the tiles, has its centre among the tiles, over 40 um from every region outside
# the array. Its group of repeaters, the cells that a channel may hold, stands in the column
# channel nearest that centre, at the centre's height within its tile row, in a window cut from
# the channel's blockage and fenced for the group. The tie stands in the south strip below the
# channel, as the stage group's does. The centre is taken after timing-driven placement, since the
# first placement holds the unit in its fence.
proc top_unit_channel_spares {unit patterns margin} {
    global stage_spare_mix tile_master
    set block [ord::get_db_block]

    # Find the unit's centre on the first placement
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set box [$inst getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                break
            }
        }
    }
    if {![llength $xs]} {
        error "spares: unit $unit has no cells, so its channel group has no place"
    }
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    # Find the tile rows and the column channel nearest the centre, the stage's channel aside
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tile_master} {
            set box [$inst getBBox]
            dict set rows [$box yMin] [$box yMax]
        }
    }
    set stage_box [lindex [[$block findRegion channel_stage] getBoundaries] 0]
    set nearest NULL
    set nearest_distance inf
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set box [$blockage getBBox]
        if {[$box dy] <= [$box dx] || ([$box xMin] == [$stage_box xMin] && [$box xMax] == [$stage_box xMax])} continue
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x)}]
        if {$distance < $nearest_distance} {
            set nearest $blockage
            set nearest_distance $distance
        }
    }
    if {$nearest eq "NULL"} {
        error "spares: no column channel for unit $unit"
    }
    set channel [$nearest getBBox]
    lassign [list [$channel xMin] [$channel yMin] [$channel xMax] [$channel yMax]] x1 y1 x2 y2

    # Cut a window at the centre's height, within the tile row that holds it
    set half [ord::microns_to_dbu 6.0]
    set window_y $centre_y
    dict for {row_y1 row_y2} $rows {
        if {$centre_y >= $row_y1 - [ord::microns_to_dbu 10.0] && $centre_y <= $row_y2} {
            set window_y [expr {max($row_y1 + $half, min($row_y2 - $half, $centre_y))}]
        }
    }
    set window [list $x1 [expr {$window_y - $half}] $x2 [expr {$window_y + $half}]]
    odb::dbBlockage_destroy $nearest
    [odb::dbBlockage_create $block $x1 $y1 $x2 [lindex $window 1]] setSoft
    [odb::dbBlockage_create $block $x1 [lindex $window 3] $x2 $y2] setSoft
    set region [odb::dbRegion_create $block channel_spares_$unit]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$window
    odb::dbGroup_create $region channel_spares_$unit

    # Stand the group at the window's middle and its tie below the array
    set array_y1 [tcl::mathfunc::min {*}[dict keys $rows]]
    set x [ord::dbu_to_microns [expr {($x1 + $x2) / 2}]]
    set y [ord::dbu_to_microns $window_y]
    set tie_y [expr {[ord::dbu_to_microns $array_y1] - $margin}]
    puts [format "Spare group %s: centre of its cells at (%.2f, %.2f) um, group in the channel at (%.2f, %.2f) um, tie at y %.2f um" \
        $unit [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y] $x $y $tie_y]
    return [list channel_${unit}_0_0 $x $y $stage_spare_mix [list $x $tie_y]]
}

# Give the compact part's regions by unit, from west to east
# One list column stands flush with the west edge and the result column flush with the east
# edge. The list buffers, the splat input and the feeder share the west channel beside the list
# column, the scheduler and the APB block the block below it, and the collector and the output
# registers the collector channel.
proc compact_spare_regions {list_column result_column core_y1 array_x1 array_y1 array_x2} {
    lassign $list_column list_x1 list_y1 list_x2 list_y2
    lassign $result_column result_x1 result_y1 result_x2 result_y2
    list \
        list      [list $list_x2 $list_y1 $array_x1 $list_y2] \
        scheduler [list $list_x1 $array_y1 $array_x1 $list_y1] \
        apb       [list $list_x1 $core_y1 $array_x1 $array_y1] \
        south     [list $array_x1 $core_y1 $array_x2 $array_y1] \
        collector [list $array_x2 $result_y1 $result_x1 $result_y2] \
        result    [list $array_x2 $core_y1 $result_x2 $result_y1]
}

# Give the channel stage's spare group
# The stage's fence stands in the channel west of the first column that it feeds, around the
# middle of the tiles' broadcast pins, and its registers fill it. The group stands at the
# fence's middle, and its tie in the south strip below the channel's open end, the margin away
# from the array, since no tie may stand in a channel.
proc top_stage_spares {margin} {
    global stage_spare_mix tile_master
    set block [ord::get_db_block]
    set region [$block findRegion channel_stage]
    if {$region eq "NULL"} {
        error "spares: no channel_stage region, so the channel stage's spares have no place"
    }
    set fence [lindex [$region getBoundaries] 0]
    lassign [lmap value [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]] { ord::dbu_to_microns $value }] x1 y1 x2 y2
    set array_y1 {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tile_master} {
            lappend array_y1 [ord::dbu_to_microns [[$inst getBBox] yMin]]
        }
    }
    set tie_y [expr {[tcl::mathfunc::min {*}$array_y1] - $margin}]
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    puts [format "Spare group stage: x %.2f, y %.2f um, tie at y %.2f um" $x $y $tie_y]
    return [list stage_0_0 $x $y $stage_spare_mix [list $x $tie_y]]
}

# Hold each spare to its side of the channels
# The stage's group stands in its channel, and a unit's channel group in its window, each in its
# fence's group so that legalization keeps it; every other spare, its tie included, stands outside
# every channel.
proc top_spare_channels {} {
    set block [ord::get_db_block]
    set fences [dict create spare_stage_* channel_stage]
    foreach region [$block getRegions] {
        if {[regexp {^channel_spares_(.+)$} [$region getName] -> unit]} {
            dict set fences spare_channel_${unit}_* [$region getName]
        }
    }
    set faults {}
    set grouped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        set cell [$inst getBBox]
        set channel ""
        foreach box [channel_boxes] {
            lassign $box x1 y1 x2 y2
            if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
                set channel $box
            }
        }
        set fence ""
        dict for {pattern region_name} $fences {
            if {[string match $pattern $name] && ![string match *_tie_lo_* $name]} {
                set fence $region_name
            }
        }
        if {$fence ne ""} {
            set box [lindex [[$block findRegion $fence] getBoundaries] 0]
            set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {$fence ne "" && $channel ne $box} {
            lappend faults "$name stands outside its fence $fence"
        } elseif {$fence ne "" && ![channel_cell $inst]} {
            lappend faults "$name ([[$inst getMaster] getName]) may not stand in a channel"
        } elseif {$fence ne ""} {
            if {[$inst getGroup] eq "NULL"} {
                [$block findGroup $fence] addInst $inst
            }
            incr grouped
        } elseif {$channel ne ""} {
            lappend faults "$name ([[$inst getMaster] getName]) stands in a channel"
        }
    }
    if {[llength $faults]} {
        error "spares: [join $faults {; }]"
    }
    puts "Spares: $grouped in the channels' spare groups, every other spare off the channels"
}
