# Slew on held nets

# List the cells that a case-held input port drives through buffers and inverters
# The port's tree is followed through every cell with one input and one output, such as the
# buffers that repair and routing put on it; other cells end it.
proc held_tree_drivers {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set drivers {}
    set queue [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set outputs [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; set pin }]
            set inputs [lmap pin [$inst getITerms] { if {![$pin isInputSignal]} continue; set pin }]
            if {[llength $outputs] != 1 || [llength $inputs] != 1} continue
            set next [[lindex $outputs 0] getNet]
            if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
            dict set seen [$next getName] 1
            lappend drivers $inst
            lappend queue $next
        }
    }
    return $drivers
}

# Give the worst slew at the loads of the port's net or of a cell's output, in ps
proc held_load_slew {net} {
    set worst 0.0
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $load] slew_max])}]
        }
    }
    return $worst
}

# Upsize the drivers of a held port's nets whose loads read over the aim
# Case analysis holds the port in every mode, so the timer reads no slew on its tree and no
# repair sees it, but sign-off judges it. The case is lifted while the tree is read and set
# again after, since reading the constraints again in this session moved the fast corner's
# hold by 7 ps until a new session read the same layout. A driver over the aim takes the next
# larger drive, up to three times. Returns the resized cells.
proc held_slew_repair {port value aim} {
    unset_case_analysis [get_ports $port]
    set resized [dict create]
    set over 0
    foreach inst [held_tree_drivers $port] {
        set output [lindex [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0]
        set net [$output getNet]
        set slew [held_load_slew $net]
        if {$slew <= $aim} continue
        incr over
        for {set step 1} {$step <= 3 && $slew > $aim} {incr step} {
            set twin [size_twin [$inst getMaster] larger]
            if {$twin eq ""} break
            $inst swapMaster $twin
            dict set resized [$inst getName] $inst
            set slew [held_load_slew $net]
        }
        puts [format "Held slew: %s drives %s, %.1f ps at its loads after resizing to %s" \
            [$inst getName] [$net getName] $slew [[$inst getMaster] getName]]
    }
    puts "Held slew: $over nets of $port over [format %.1f $aim] ps, [dict size $resized] drivers resized"
    set_case_analysis $value [get_ports $port]
    dict values $resized
}
