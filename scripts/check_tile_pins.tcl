# Tile abstract pin margin check

# Read the tile's settings and its abstract
source [file join flow rast_tile setup.tcl]
read_lef $::env(ABSTRACT_LEF)
puts "Checking $::env(ABSTRACT_LEF) for obstructions that crowd the edge pins on $pin_layer"
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} {
    error "the LEF holds no $block"
}
set layer [[ord::get_db_tech] findLayer $pin_layer]
set min_width [ord::dbu_to_microns [$layer getWidth]]
set width [ord::dbu_to_microns [$master getWidth]]
set faults {}

# Collect the top and bottom edges of the pins on each side, and how far the pins reach
set pin_edges [dict create west {} east {}]
set pin_depth 0.0
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $layer} continue
            if {[$box xMin] == 0} {
                set side west
            } elseif {[ord::dbu_to_microns [$box xMax]] >= $width - 0.0005} {
                set side east
            } else {
                continue
            }
            dict lappend pin_edges $side [$box yMin] [$box yMax]
            set pin_depth [expr {max($pin_depth, [ord::dbu_to_microns [$box dx]])}]
        }
    }
}
foreach side {west east} {
    if {![llength [dict get $pin_edges $side]]} {
        lappend faults "no pin on $pin_layer at the $side edge"
    }
    puts [format "Pins: %d on the %s edge, reaching %.3f um in" \
        [expr {[llength [dict get $pin_edges $side]] / 2}] $side $pin_depth]
}

# Judge every obstruction on the pin layer that reaches into a margin
# Within the core margin the tile's own metal on the pin layer is the pins alone. An obstruction
# edge between two pin tracks gives the top's wire on the next pin the wide-metal spacing, and
# a corner past a pin's end lies in the end-of-line keep-out of the top's wire on that pin.
set judged 0
foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne $layer} continue
    set x1 [ord::dbu_to_microns [$box xMin]]
    set x2 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMin]]
    set y2 [ord::dbu_to_microns [$box yMax]]
    set shape [format "%.3f %.3f %.3f %.3f" $x1 $y1 $x2 $y2]
    foreach side {west east} {
        if {$side eq "west"} {
            set reaches [expr {$x1 < $core_margin}]
            set depth $x2
        } else {
            set reaches [expr {$x2 > $width - $core_margin}]
            set depth [expr {$width - $x1}]
        }
        if {!$reaches} continue
        incr judged
        if {$depth > $pin_depth + 0.0005} {
            lappend faults [format "obstruction %s reaches %.3f um in from the %s edge, past the pins' ends" \
                $shape $depth $side]
        }
        foreach edge [list [$box yMin] [$box yMax]] {
            if {$edge ni [dict get $pin_edges $side]} {
                lappend faults [format "obstruction %s has an edge at %.3f um off the %s pins' edges" \
                    $shape [ord::dbu_to_microns $edge] $side]
            }
        }
    }
}
puts "Obstructions: $judged on $pin_layer within $core_margin um of an edge"

# Report
foreach fault [lrange $faults 0 29] {
    puts "  $fault"
}
if {[llength $faults]} {
    puts "FAIL tile pins ([llength $faults])"
    exit 1
}
puts "pass tile pins: every $pin_layer obstruction within $core_margin um of an edge lies within the pins' columns"
