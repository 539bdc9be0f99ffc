# Clock gates

# List the clock gates of the block, found by their Liberty cells
proc gate_instances {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
        if {[llength $cell] && [get_property [lindex $cell 0] is_clock_gate]} {
            lappend gates $inst
        }
    }
    return $gates
}

# Give a gate's pins by role: clock input, output and the other inputs
proc gate_pins {inst} {
    set clock {}
    set output {}
    set others {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set port [get_property [sta::db_to_sta_pin $iterm] liberty_port]
        if {[$iterm isOutputSignal]} {
            set output $iterm
        } elseif {[get_property $port is_clock]} {
            set clock $iterm
        } else {
            lappend others $iterm
        }
    }
    list $clock $output $others
}

# Join the test enables that synthesis tied off to the scan enable
# Synthesis ties the test input of a gate that it infers, which would stop the registers behind
# it in scan shift. The test input is the gate's input, other than the clock, that only a tie
# cell drives; the ties left without loads are removed.
proc gate_join_test_enables {scan_enable} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set joined 0
    foreach gate [gate_instances] {
        lassign [gate_pins $gate] clock output others
        foreach iterm $others {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq $enable_net || ![gate_tied $net]} continue
            $iterm disconnect
            $iterm connect $enable_net
            gate_drop_tie $net
            incr joined
        }
    }
    puts "Clock gates: $joined tied test enables joined to $scan_enable"
    return $joined
}

# Tell whether only a tie cell drives a net
proc gate_tied {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $drivers] != 1} {
        return 0
    }
    string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]
}

# Remove a tie net and its cell once nothing reads it
proc gate_drop_tie {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

# List the clock pins that a gate drives, each as {x y iterm} in database units
proc gate_sinks {inst} {
    lassign [gate_pins $inst] clock output others
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend sinks [list $x $y $iterm]
    }
    return $sinks
}

# Split sinks by place into groups no wider than a span
# Each cut halves the group across its longer side at the median, so that the halves are
# equal; a group of fewer than twice the least count is not cut. Spans are half perimeters.
proc gate_groups {sinks max_span min_sinks} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $max_span || [llength $sinks] < 2 * $min_sinks} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis [lsort -integer -index [expr {1 - $axis}] $sinks]]
    set half [expr {[llength $sorted] / 2}]
    concat [gate_groups [lrange $sorted 0 $half-1] $max_span $min_sinks] \
        [gate_groups [lrange $sorted $half end] $max_span $min_sinks]
}

# Give the centre of a group of sinks
proc gate_centroid {sinks} {
    set count [llength $sinks]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / $count}]
    list $x $y
}

# Place a gate's cell centred on a point, to be legalized later
proc gate_move {inst point} {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Put every gate at its registers, and clone a gate whose registers spread
# A gate whose sinks span more than max_span (half perimeter, um) keeps the first group, and
# each other group gets a clone of the same cell named after the gate with _clone_N, on the
# same clock, enable and test enable, driving a net named after the gate's with _clone_N.
# Returns the number of clones.
proc gate_place_at_sinks {max_span min_sinks} {
    set block [ord::get_db_block]
    set span_dbu [ord::microns_to_dbu $max_span]
    set clones 0
    foreach gate [gate_instances] {
        set sinks [gate_sinks $gate]
        if {![llength $sinks]} continue
        set groups [gate_groups $sinks $span_dbu $min_sinks]
        lassign [gate_pins $gate] clock output others
        set net [$output getNet]
        gate_move $gate [gate_centroid [lindex $groups 0]]
        set number 0
        foreach group [lrange $groups 1 end] {
            incr number
            set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$number"]
            foreach iterm [concat [list $clock] $others] {
                if {[$iterm getNet] ne "NULL"} {
                    [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            set clone_net [odb::dbNet_create $block "[$net getName]_clone_$number"]
            $clone_net setSigType [$net getSigType]
            [$clone findITerm [[$output getMTerm] getName]] connect $clone_net
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $clone_net
            }
            gate_move $clone [gate_centroid $group]
            incr clones
        }
        puts [format "Clock gate %s: %d sinks in %d groups of %s" [$gate getName] [llength $sinks] [llength $groups] \
            [join [lmap group $groups { llength $group }] ", "]]
    }
    puts "Clock gates: [llength [gate_instances]] gates, $clones of them clones, each at its registers"
    return $clones
}
