# Top clock and band reports

# Report the clock at the tiles' and SRAMs' pins against the top's registers
# Late arrivals are the slow corner's and early ones the fast corner's. A tile's registers see
# its pin's arrival plus the internal latency of its timing view (about 150 ps at the slow
# corner), which the top's registers are balanced against.
proc report_tile_clocks {label} {
    global tile_master
    global sram_masters
    set tile_late {}
    set tile_early {}
    set sram_late {}
    set sram_early {}
    set register_late {}
    set register_early {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $tile_master} {
            set pin [get_pins "[$inst getName]/core_clk"]
            lappend tile_late [get_property $pin arrival_max_rise]
            lappend tile_early [get_property $pin arrival_min_rise]
        } elseif {[$master getName] in $sram_masters} {
            set pin [get_pins "[$inst getName]/clk"]
            lappend sram_late [get_property $pin arrival_max_rise]
            lappend sram_early [get_property $pin arrival_min_rise]
        } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            set pin [get_pins "[$inst getName]/CLK"]
            lappend register_late [get_property $pin arrival_max_rise]
            lappend register_early [get_property $pin arrival_min_rise]
        }
    }
    foreach {name values} [list "tile pins, late" $tile_late "tile pins, early" $tile_early \
        "SRAM pins, late" $sram_late "SRAM pins, early" $sram_early \
        "top registers, late" $register_late "top registers, early" $register_early] {
        set values [lmap value $values { if {[string is double -strict $value]} { set value } else continue }]
        if {![llength $values]} continue
        puts [format "Clock after %s, %s: %.1f to %.1f ps, mean %.1f ps over %d pins" $label $name \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
    }
}

# Report the use of M6 in the band over each tile
# Each tile leaves the middle third of its height open on M6 to the top's buses. A vertical
# cut through the tile's centre crosses every track of the band once, so the nets that cross
# the cut there are the band's demand. They are read from the global router's guides, or from
# the routed wires once there are some; a guide counts one track, a wire its own.
proc report_band_usage {label {guide_file ""}} {
    global tile_master
    set block_db [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer M6]
    set track_ys [[$block_db findTrackGrid $layer] getGridY]

    # Cut lines and bands, in database units
    set bands {}
    foreach inst [$block_db getInsts] {
        if {[[$inst getMaster] getName] ne $tile_master} continue
        set box [$inst getBBox]
        set bottom [expr {[$box yMin] + [$box dy] / 3}]
        set top [expr {[$box yMin] + 2 * [$box dy] / 3}]
        set tracks [llength [lmap y $track_ys { if {$y >= $bottom && $y <= $top} { set y } else continue }]]
        lappend bands [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] $bottom $top $tracks]
    }

    # Collect the crossings of each cut
    set crossings [dict create]
    if {$guide_file ne ""} {
        set guides [open $guide_file]
        set net ""
        while {[gets $guides line] >= 0} {
            if {[llength $line] == 1 && $line ni {( )}} {
                set net $line
            } elseif {[llength $line] == 5 && [lindex $line 4] eq "M6"} {
                lassign $line x1 y1 x2 y2
                foreach band $bands {
                    lassign $band name cut bottom top
                    if {$x1 < $cut && $x2 > $cut && $y2 > $bottom && $y1 < $top} {
                        dict set crossings $name $net 1
                    }
                }
            }
        }
        close $guides
    } else {
        set iterator [odb::new_dbWireShapeItr]
        set shape [odb::new_dbShape]
        foreach net [$block_db getNets] {
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            odb::dbWireShapeItr_begin $iterator $wire
            while {[odb::dbWireShapeItr_next $iterator $shape]} {
                if {[odb::dbShape_isVia $shape] || [odb::dbShape_getTechLayer $shape] ne $layer} continue
                set y [expr {([odb::dbShape_yMin $shape] + [odb::dbShape_yMax $shape]) / 2}]
                foreach band $bands {
                    lassign $band name cut bottom top
                    if {[odb::dbShape_xMin $shape] < $cut && [odb::dbShape_xMax $shape] > $cut && $y > $bottom && $y < $top} {
                        dict set crossings $name "[$net getName] $y" 1
                    }
                }
            }
        }
    }

    # Print each band's share
    foreach band [lsort -index 0 $bands] {
        lassign $band name cut bottom top tracks
        set used [expr {[dict exists $crossings $name] ? [dict size [dict get $crossings $name]] : 0}]
        puts [format "Band of M6 over %s after %s: %d of %d tracks used (%.1f%%)" $name $label $used $tracks \
            [expr {100.0 * $used / max($tracks, 1)}]]
    }
}
