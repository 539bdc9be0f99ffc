# Tile channels

# List the tile channels as {x1 y1 x2 y2} in database units
# They are the soft blockages that the floorplan lays between the tiles and the channel
# stage's region.
proc channel_boxes {} {
    set block_db [ord::get_db_block]
    set boxes {}
    foreach blockage [$block_db getBlockages] {
        if {[$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach box [[$block_db findRegion channel_stage] getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Tell whether a cell may stand in a channel
# Repeaters, clock buffers and the channel stage may; so may the rows' taps and fill.
proc channel_cell {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP|BUF|INV|HB|CKINV)} $master]} {
        return 1
    }
    string match u_channel_stage* [$inst getName]
}

# Move every other cell out of the channels
# A cell goes to the nearest open end of its channel: the south end of a vertical channel,
# since the north row is flush with the core's edge, or the nearer end of a horizontal one.
# Legalization then finds it a site there.
proc clear_channels {} {
    set margin [ord::microns_to_dbu 1.0]
    set boxes [channel_boxes]
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [channel_cell $inst]} continue
        set cell [$inst getBBox]
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {[$cell xMax] <= $x1 || [$cell xMin] >= $x2 || [$cell yMax] <= $y1 || [$cell yMin] >= $y2} continue
            lassign [$inst getLocation] x y
            if {$y2 - $y1 > $x2 - $x1} {
                set y [expr {$y1 - $margin - [$cell dy]}]
            } elseif {[$cell xMin] - $x1 < $x2 - [$cell xMax]} {
                set x [expr {$x1 - $margin - [$cell dx]}]
            } else {
                set x [expr {$x2 + $margin}]
            }
            $inst setLocation $x $y
            incr moved
            break
        }
    }
    puts "Channels: $moved cells moved out"
    return $moved
}
