# Top supply feed points for the drop analysis

# Read the part's settings and a database with its grid
source [file join flow $::env(BLOCK) setup.tcl]
read_db $::env(CHECK_DB)
set block_db [ord::get_db_block]

# Bumps of each rail on a 50 um pitch, VSS half a pitch off VDD both ways, 16 um pads
# The two rails' patterns sit a quarter pitch either side of the die's centre, so both reach
# its edges alike. Each pad feeds the grid where the M9 straps of its rail pass under it, so a
# bump is a row of points along each such strap within the pad, not one point and not a whole
# strap.
set bump_pitch 50.0
set pad_size 16.0
set point_step 4.0
set die [$block_db getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# List the M9 straps of a net as {x_left x_right y_bottom y_top} in um
proc m9_straps {net_name} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [lmap value [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] { ord::dbu_to_microns $value }]
        }
    }
    return $straps
}

# Give the bump centres of a rail whose pattern is shifted from the die's centre
# A bump counts only where its whole pad lies on the die.
proc bump_centres {shift} {
    global bump_pitch pad_size die_width die_height
    set x0 [expr {$die_width / 2 + $shift}]
    set y0 [expr {$die_height / 2 + $shift}]
    set half [expr {$pad_size / 2}]
    set reach [expr {int(ceil(max($die_width, $die_height) / $bump_pitch))}]
    set centres {}
    for {set column -$reach} {$column <= $reach} {incr column} {
        for {set row -$reach} {$row <= $reach} {incr row} {
            set x [expr {$x0 + $column * $bump_pitch}]
            set y [expr {$y0 + $row * $bump_pitch}]
            if {$x - $half >= 0 && $y - $half >= 0 && $x + $half <= $die_width && $y + $half <= $die_height} {
                lappend centres [list $x $y]
            }
        }
    }
    return $centres
}

# Place the feed points of each rail under its pads
set lines {}
foreach {net shift} [list VDD [expr {-$bump_pitch / 4}] VSS [expr {$bump_pitch / 4}]] {
    set straps [m9_straps $net]
    set points {}
    set bumps 0
    foreach centre [bump_centres $shift] {
        lassign $centre cx cy
        set left [expr {$cx - $pad_size / 2}]
        set right [expr {$cx + $pad_size / 2}]
        set fed 0
        foreach strap $straps {
            lassign $strap x1 x2 y1 y2
            set x [expr {($x1 + $x2) / 2}]
            if {$x < $left || $x > $right} continue
            for {set y [expr {$cy - $pad_size / 2}]} {$y <= $cy + $pad_size / 2 + 1e-6} {set y [expr {$y + $point_step}]} {
                if {$y >= $y1 && $y <= $y2} {
                    lappend points [format {["M9", %.3f, %.3f]} $x $y]
                    set fed 1
                }
            }
        }
        if {!$fed} {
            error [format "the %s bump at (%.1f, %.1f) has no M9 strap of its rail under its pad" $net $cx $cy]
        }
        incr bumps
    }
    puts [format "%s: %d bumps, %d feed points" $net $bumps [llength $points]]
    lappend lines "sources.$net = \[[join $points {, }]\]"
}

# Write the feed points into the part's sign-off configuration
# The section from its heading to the VSS points is replaced, or added at the end.
set heading "# Bumps of each rail on a 50 um pitch, fed along the M9 straps under each 16 um pad"
set section [join [concat [list $heading \
    "# Written by scripts/power_sources.tcl from the part's grid (make BLOCK=$block power-sources)." \
    "\[power\]"] $lines] "\n"]
set config $::env(SOURCES_CONFIG)
set in [open $config]
set text [read $in]
close $in
set start [string first $heading $text]
if {$start >= 0} {
    set end [string first "\n" $text [string first "sources.VSS = " $text $start]]
    if {$end < 0} {
        set end [string length $text]
    }
    set text [string replace $text $start [expr {$end - 1}] $section]
} else {
    set text "[string trimright $text \n]\n\n$section\n"
}
set out [open $config w]
puts -nonewline $out $text
close $out
puts "Feed points written to $config"
