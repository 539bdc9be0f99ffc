# Tile abstract band check

# Read the tile's settings and its abstract
source [file join flow rast_tile setup.tcl]
read_lef $::env(ABSTRACT_LEF)
puts "Checking $::env(ABSTRACT_LEF) for the band of $band_layer left to the top"
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} {
    error "the LEF holds no $block"
}
set height [ord::dbu_to_microns [$master getHeight]]
set band_bottom [expr {$height * $band_bottom_share}]
set band_top [expr {$height * $band_top_share}]
puts [format "Band: %s from %.3f to %.3f um of %.3f" $band_layer $band_bottom $band_top $height]
set faults {}

# Tell whether a shape reaches into the band
proc in_band {box} {
    global band_bottom band_top
    expr {[ord::dbu_to_microns [$box yMax]] > $band_bottom && [ord::dbu_to_microns [$box yMin]] < $band_top}
}

# No obstruction on the band's layer may reach into it
set blocked 0
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $band_layer && [in_band $box]} {
        lappend faults [format "obstruction on %s from %.3f to %.3f um" $band_layer \
            [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        incr blocked
    }
}

# No pin shape on the band's layer may reach into it, and every signal pin lies within its height
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set signal [expr {[$mterm getSigType] ni {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq $band_layer && [in_band $box]} {
                lappend faults "pin $name has a shape on $band_layer in the band"
            }
            set bottom [ord::dbu_to_microns [$box yMin]]
            set top [ord::dbu_to_microns [$box yMax]]
            if {$signal && ($bottom < $band_bottom || $top > $band_top)} {
                lappend faults [format "signal pin %s lies outside the band's height, at %.3f um" $name $bottom]
            }
        }
    }
}

# Report
foreach fault [lrange $faults 0 19] {
    puts "  $fault"
}
if {[llength $faults]} {
    puts "FAIL band ([llength $faults])"
    exit 1
}
puts "pass band: $band_layer is open over the tile's middle third, and every signal pin lies beside it"
