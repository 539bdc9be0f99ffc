# Spare cell list

set block_name $::env(BLOCK)
source [file join flow $block_name setup.tcl]
source [file join flow lib spares.tcl]
# Read the level's spare regions and units, a part's from the design's folder where it has none
set block_spares [file join flow $block_name spares.tcl]
if {![file exists $block_spares] && [info exists design]} {
    set block_spares [file join flow $design spares.tcl]
}
if {[file exists $block_spares]} {
    source $block_spares
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Map each cell of the cluster to its kind
set kinds [dict create]
foreach {kind cell count} $spare_cluster {
    dict set kinds $cell$spare_vt_suffix $kind
}

# List the spares with their place and state
# A spare is free while its inputs are on its cluster's ties and no output drives a net;
# anything else means that a fix has used it.
set lines [list "# Spare cells of $block_name, written by make spares from [file tail $::env(CHECK_DB)]" \
    "level,instance,kind,cell,x_um,y_um,orient,state,cluster"]
set counts [dict create]
set clusters [dict create]
set used 0
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
    if {![string match spare_* [$inst getName]]} continue
    set cell [[$inst getMaster] getName]
    if {![dict exists $kinds $cell]} {
        puts "spares: FAIL [$inst getName] is a $cell, which no cluster holds"
        exit 1
    }
    if {![regexp {^spare_(.+?_\d+_\d+)_} [$inst getName] -> cluster]} {
        puts "spares: FAIL [$inst getName] names no cluster"
        exit 1
    }
    set kind [dict get $kinds $cell]
    set state free
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && $net ne "NULL" && $kind ne "tie_lo"} {
            set state used
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_lo_*_net [$net getName]])} {
            set state used
        }
    }
    if {$state eq "used"} {
        incr used
    }
    lassign [$inst getLocation] x y
    lappend lines [format "%s,%s,%s,%s,%.3f,%.3f,%s,%s,%s" $block_name [$inst getName] $kind $cell \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient] $state $cluster]
    dict incr counts $kind
    set box [$inst getBBox]
    dict lappend clusters $cluster [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
if {![dict size $counts]} {
    puts "spares: FAIL no spare cell in $::env(CHECK_DB)"
    exit 1
}

# Write the list and the counts
# The share counts the level's own logic cells, spares included, and leaves out taps, fill,
# decaps and macros.
set out [open $::env(SPARE_LIST) w]
puts $out [join $lines "\n"]
close $out
set total [tcl::mathop::+ {*}[dict values $counts]]
set parts {}
foreach {kind cell count} $spare_cluster {
    if {[dict exists $counts $kind]} {
        lappend parts "$kind [dict get $counts $kind]"
    }
}
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        incr logic
    }
}
puts [format "spares: %s holds %d spare cells (%d used) in %d clusters, %.2f%% of its %d logic cells: %s" \
    $block_name $total $used [dict size $clusters] [expr {100.0 * $total / $logic}] $logic [join $parts {, }]]
puts "spares: list in $::env(SPARE_LIST)"

# Measure each unit's distance to its nearest cluster
# A unit's centre is the mean of its cells' centres, and the distance runs from there to the
# nearest spare's centre in x plus y, as a fix's wires run. SPARE_UNIT_REACH, where set, is the
# bound that every unit must meet.
if {![info exists spare_units]} {
    puts "spares: $block_name has no units to measure"
    exit 0
}
set reach [expr {[info exists ::env(SPARE_UNIT_REACH)] ? $::env(SPARE_UNIT_REACH) : ""}]
if {$reach ne "" && ![string is double -strict $reach]} {
    puts "spares: FAIL the bound SPARE_UNIT_REACH \"$reach\" is no number of um"
    exit 1
}
set unit_lines [list "# Nearest spare cluster of each unit of $block_name, written by make spares from [file tail $::env(CHECK_DB)]" \
    "level,unit,label,cells,centre_x_um,centre_y_um,cluster,distance_um,cells_within_reach"]
set faults {}
foreach {unit label patterns} $spare_units {

    # Collect the unit's cells, a macro by the drivers of its inputs
    set members [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name]} continue
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} continue
        if {![[$inst getMaster] isBlock]} {
            dict set members $name $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                set driver_inst [$driver getInst]
                if {[$driver isOutputSignal] && ![[$driver_inst getMaster] isBlock]} {
                    dict set members [$driver_inst getName] $driver_inst
                }
            }
        }
    }
    if {![dict size $members]} {
        lappend faults "unit $unit ($label) has no cells in $::env(CHECK_DB)"
        continue
    }

    # Find its centre and nearest cluster
    set points {}
    foreach inst [dict values $members] {
        set box [$inst getBBox]
        lappend points [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set nearest ""
    set distance inf
    dict for {cluster spares} $clusters {
        foreach spare $spares {
            set length [expr {abs([lindex $spare 0] - $centre_x) + abs([lindex $spare 1] - $centre_y)}]
            if {$length < $distance} {
                set distance $length
                set nearest $cluster
            }
        }
    }

    # Count the unit's cells within the bound of some spare
    set within ""
    if {$reach ne ""} {
        set count 0
        foreach point $points {
            dict for {cluster spares} $clusters {
                set found 0
                foreach spare $spares {
                    if {abs([lindex $spare 0] - [lindex $point 0]) + abs([lindex $spare 1] - [lindex $point 1]) <= $reach} {
                        set found 1
                        break
                    }
                }
                if {$found} {
                    incr count
                    break
                }
            }
        }
        set within [format %.1f [expr {100.0 * $count / [llength $points]}]]
    }
    lappend unit_lines [format "%s,%s,%s,%d,%.2f,%.2f,%s,%.2f,%s" $block_name $unit $label [llength $points] \
        $centre_x $centre_y $nearest $distance $within]
    puts [format "spares: unit %-9s %-16s %5d cells, centre (%.1f, %.1f) um, nearest cluster %s at %.1f um%s" \
        $unit $label [llength $points] $centre_x $centre_y $nearest $distance \
        [expr {$within eq "" ? "" : ", $within% of its cells within $reach um of a spare"}]]
    if {$reach ne "" && $distance > $reach} {
        lappend faults [format "unit %s (%s) has its nearest cluster %s at %.1f um from its centre, over %s um" \
            $unit $label $nearest $distance $reach]
    }
}

# Write the units' list and judge them
set unit_list "[file rootname $::env(SPARE_LIST)]_units.csv"
set out [open $unit_list w]
puts $out [join $unit_lines "\n"]
close $out
puts "spares: units in $unit_list"
foreach fault $faults {
    puts "spares: FAIL $fault"
}
if {[llength $faults]} {
    exit 1
}
if {$reach eq ""} {
    puts "spares: units of $block_name listed, not judged"
} else {
    puts "spares: every unit of $block_name has a spare cluster within $reach um of its centre"
}
