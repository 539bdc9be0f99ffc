# Stage reports and checks

# Report setup, TNS and hold at each corner
proc report_corner_slack {label} {
    foreach corner {slow fast} {
        puts [format "Slack after %s at %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
}

# Report latency and skew at each corner, and the worst slew on the clock nets
# The slew is the worst over the loaded corners, so the slow corner's; clock gates count
# among the pins, as do the tree's own buffers.
proc report_clock_tree {label} {
    foreach corner {slow fast} {
        report_clock_latency -corner $corner -digits 1
    }
    set worst 0.0
    set worst_pin none
    set pins 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            incr pins
            set slew [get_property [get_pins [$iterm getName]] slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [$iterm getName]
            }
        }
    }
    puts [format "Clock slew after %s: worst %.1f ps over %d clock-tree pins, at %s" $label $worst $pins $worst_pin]
    return $worst
}

# List the nets with wires or vias on a layer within a band of heights
proc band_wires {layer_name bottom top} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set low [ord::microns_to_dbu $bottom]
    set high [ord::microns_to_dbu $top]
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWireShapeItr_begin $iterator $wire
        while {[odb::dbWireShapeItr_next $iterator $shape]} {
            if {[odb::dbShape_isVia $shape]} {
                set via [odb::dbShape_getTechVia $shape]
                if {$via eq "NULL"} {
                    set via [odb::dbShape_getVia $shape]
                }
                set shape_layer [$via getTopLayer]
            } else {
                set shape_layer [odb::dbShape_getTechLayer $shape]
            }
            if {$shape_layer ne $layer} continue
            if {[odb::dbShape_yMax $shape] > $low && [odb::dbShape_yMin $shape] < $high} {
                lappend found [$net getName]
            }
        }
    }
    return [lsort -unique $found]
}
