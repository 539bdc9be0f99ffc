# Top channel contents check

# Read the top's settings and a placed database
source [file join flow $::env(BLOCK) setup.tcl]
if {![info exists tile_master]} {
    puts "FAIL channels: $::env(BLOCK) is no top, since its settings name no tile"
    exit 1
}
read_db $::env(CHECK_DB)
puts "Checking the tile channels of $::env(CHECK_DB)"
set block_db [ord::get_db_block]

# Find the array
# Every place inside the array's outline that no tile covers is a channel.
set tiles [lmap inst [$block_db getInsts] { if {[[$inst getMaster] getName] eq $tile_master} { set inst } else continue }]
if {![llength $tiles]} {
    error "no tiles found"
}
set boxes [lmap tile $tiles { $tile getBBox }]
set array_box [list [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
set column_ends [lsort -integer -unique [lmap box $boxes { $box xMax }]]
puts [format "Array: %d tiles in %d columns, %.2f x %.2f um" [llength $tiles] [llength $column_ends] \
    [ord::dbu_to_microns [expr {[lindex $array_box 2] - [lindex $array_box 0]}]] [ord::dbu_to_microns [expr {[lindex $array_box 3] - [lindex $array_box 1]}]]]

# Measure the channels between columns and between rows
# The specification allows plain channels of at most 10 um between tiles.
set width_limit 10.0
set faults {}
foreach axis {x y} {
    set low [expr {$axis eq "x" ? "xMin" : "yMin"}]
    set high [expr {$axis eq "x" ? "xMax" : "yMax"}]
    set starts [lsort -integer -unique [lmap box $boxes { $box $low }]]
    set ends [lsort -integer -unique [lmap box $boxes { $box $high }]]
    if {[llength $starts] != [llength $ends]} {
        lappend faults "the tiles do not line up in $axis"
        continue
    }
    for {set index 1} {$index < [llength $starts]} {incr index} {
        set width [ord::dbu_to_microns [expr {[lindex $starts $index] - [lindex $ends [expr {$index - 1}]]}]]
        puts [format "Channel %d along %s: %.2f um" $index $axis $width]
        if {$width > $width_limit} {
            lappend faults [format "channel %d along %s is %.2f um wide, over %.1f um" $index $axis $width $width_limit]
        }
    }
}

# Decide whether a cell may stand in a channel
# Channels hold repeaters and clock buffers, the channel stage of the broadcast, and the
# taps, fill and decap of their rows; nothing else.
proc allowed_in_channel {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        return 1
    }
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        return 1
    }
    string match u_channel_stage* [$inst getName]
}

# Check every cell in the channels
# Spares follow the same rule, so only the channel stage's spare repeaters may stand there.
set counts [dict create]
set spare_counts [dict create]
set stage_gaps {}
lassign $array_box x1 y1 x2 y2
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set inside [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
    set stage_register [expr {[string match u_channel_stage* [$inst getName]] && [[$inst getMaster] isSequential]}]
    if {$inside && [allowed_in_channel $inst]} {
        dict incr counts [lindex [regexp -inline {^[A-Z]+} [[$inst getMaster] getName]] 0]
        if {[regexp {^spare_(.+?_\d+_\d+)_} [$inst getName] -> cluster]} {
            dict incr spare_counts $cluster
        }
    } elseif {$inside} {
        lappend faults "[$inst getName] ([[$inst getMaster] getName]) stands in a channel"
    }

    # The channel stage's registers stand together in one gap between tile columns
    if {$stage_register && !$inside} {
        lappend faults "[$inst getName] of the channel stage stands outside the channels"
    } elseif {$stage_register} {
        set gap [llength [lmap end $column_ends { if {$end <= [$box xMin]} { set end } else continue }]]
        if {$gap ni $stage_gaps} {
            lappend stage_gaps $gap
        }
    }
}
if {[llength $stage_gaps] != 1} {
    lappend faults "the channel stage's registers stand in [llength $stage_gaps] gaps between columns, not one"
}

# Report
dict for {kind count} $counts {
    puts "  in channels: $count $kind cells"
}
dict for {cluster count} $spare_counts {
    puts "  in channels: $count spare cells of cluster $cluster"
}
foreach fault [lrange $faults 0 19] {
    puts "  $fault"
}
if {[llength $faults]} {
    puts "FAIL channels ([llength $faults])"
    exit 1
}
puts "pass channels: at most $width_limit um wide, with only repeaters, clock buffers, the channel stage and row cells"
