# Tile channels

# List the tile channels as {x1 y1 x2 y2} in database units
# They are the soft blockages that the floorplan lays between the tiles, the channel stage's
# region and the windows of the channels' spare groups.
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
    foreach region [$block_db getRegions] {
        if {![string match channel_spares_* [$region getName]]} continue
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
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

# Put the buffers that serve only the channel stage into its group
# The stage's fence keeps out every cell outside its group, so its clock leaves and the
# repair buffers on its inputs would be legalized far from it. A buffer or inverter joins when
# every load of its output is in the group; chains join from the stage backwards. Only a cell
# that stands within reach of the fence joins: a repeater far out on a broadcast net would
# otherwise be pulled into the channel and leave its driver a long wire (at 0.833 ns a broadcast
# bit into tile 2 lost 55 ps so, with a cell moved 146 um). A buffer of the scan enable joins from
# anywhere, since the channel below the fence keeps placement out: one stood 76 um south of the
# stage's registers and drove their SE pins at 203 ps, over the data slew limit.
proc join_channel_stage {} {
    set group [[ord::get_db_block] findGroup channel_stage]
    set reach [ord::microns_to_dbu 5.0]
    set fence [lindex [[[ord::get_db_block] findRegion channel_stage] getBoundaries] 0]
    set joined 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
            set cell [$inst getBBox]
            set far [expr {[$cell xMax] < [$fence xMin] - $reach || [$cell xMin] > [$fence xMax] + $reach ||
                [$cell yMax] < [$fence yMin] - $reach || [$cell yMin] > [$fence yMax] + $reach}]
            set loads 0
            set outside 0
            set enables 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                if {[llength [[$iterm getNet] getBTerms]]} {
                    incr outside
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    incr loads
                    if {[[$load getInst] getGroup] ne $group} {
                        incr outside
                    }
                    if {[[$load getMTerm] getName] eq "SE"} {
                        incr enables
                    }
                }
            }
            if {$loads && !$outside && (!$far || $enables == $loads)} {
                $group addInst $inst
                incr joined
                set changed 1
            }
        }
    }
    puts "Channel stage: $joined buffers joined its group"
    return $joined
}

# Give the mean place of the other pins on an instance's signal nets
proc connection_centre {inst} {
    set xs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [[$other getInst] getLocation] x y
            lappend xs $x
        }
        foreach bterm [$net getBTerms] {
            lappend xs [[$bterm getBBox] xMin]
        }
    }
    if {![llength $xs]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
}

# Move every other cell out of the channels
# A cell goes to an open end of its channel: the south end of a vertical channel, since the
# north row is flush with the core's edge, below the channel stage's fence where the channel
# holds it, or the end of a horizontal one nearer to the pins it connects to. Going to the end nearer to itself, a collector capture gate of tile 1 went to
# the west end, 250 um from the collector, and its enable path missed setup by 32 ps.
# Legalization then finds it a site there. The stage's own buffers join its group first.
proc clear_channels {} {
    join_channel_stage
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
            set centre [connection_centre $inst]
            if {$centre eq ""} {
                set centre $x
            }
            if {$y2 - $y1 > $x2 - $x1} {
                set south $y1
                foreach other $boxes {
                    lassign $other other_x1 other_y1 other_x2
                    if {$other_x1 == $x1 && $other_x2 == $x2} {
                        set south [expr {min($south, $other_y1)}]
                    }
                }
                set y [expr {$south - $margin - [$cell dy]}]
            } elseif {abs($centre - $x1) < abs($centre - $x2)} {
                set x [expr {$x1 - $margin - [$cell dx]}]
            } else {
                set x [expr {$x2 + $margin}]
            }
            puts [format "Channels: %s (%s) moved from (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
                {*}[lmap value [concat [$inst getLocation] [list $x $y]] { ord::dbu_to_microns $value }]]
            $inst setLocation $x $y
            incr moved
            break
        }
    }
    puts "Channels: $moved cells moved out"
    return $moved
}
