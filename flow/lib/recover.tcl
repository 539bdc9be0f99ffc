# Vt recovery

# Read each cell's leakage from the kit's Liberty at one process corner
# The leakage group without a state condition is the cell's mean on VDD, in pW.
proc recover_leakage {process vts} {
    set leakage [dict create]
    foreach file [kit_liberty $process $vts] {
        set channel [open $file rb]
        if {[file extension $file] eq ".gz"} {
            zlib push gunzip $channel
        }
        set text [read $channel]
        close $channel
        set cell ""
        set pattern {cell \((\w+)\)|leakage_power \(\) \{\s*value : ([-+.\deE]+);\s*related_pg_pin : VDD;}
        foreach {match name value} [regexp -all -inline $pattern $text] {
            if {$name ne ""} {
                set cell $name
            } elseif {$cell ne ""} {
                dict set leakage $cell $value
            }
        }
    }
    return $leakage
}

# Tell whether an instance drives a clock net
proc recover_drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Tell whether two masters have the same outline and pins
proc recover_same_footprint {master twin} {
    if {[$master getWidth] != [$twin getWidth] || [$master getHeight] != [$twin getHeight]} {
        return 0
    }
    set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
    set twin_pins [lsort [lmap mterm [$twin getMTerms] { $mterm getName }]]
    expr {$pins eq $twin_pins}
}

# Tell whether a cell drives a net that case analysis holds
# The timer reads no slew on the scan enable's tree, which both modes hold, but sign-off
# judges it, so a weaker flavour there could break the slew limit unseen.
proc recover_drives_held {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[sta::pin_sim_logic_value [sta::db_to_sta_pin $iterm]] in {0 1}} {
            return 1
        }
    }
    return 0
}

# List the cells that may move to a slower flavour, largest leakage saving first
# Each entry is {saving name instance twin}. Clock-tree cells and cells under dont_touch keep
# their flavour. Ties go by name, so the order is fixed.
proc recover_candidates {from_vts target leakage} {
    global kit_vt_names
    set db [ord::get_db]
    set target_suffix [kit_vt_suffixes $target]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        if {![regexp {^(\w+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> base suffix]} continue
        if {[dict get $kit_vt_names $suffix] ni $from_vts} continue
        if {[$inst isDoNotTouch] || [recover_drives_clock $inst] || [recover_drives_held $inst]} continue
        set twin [$db findMaster ${base}_ASAP7_75t_$target_suffix]
        if {$twin eq "NULL" || ![recover_same_footprint $master $twin]} continue
        if {![dict exists $leakage [$master getName]] || ![dict exists $leakage [$twin getName]]} continue
        set saving [expr {[dict get $leakage [$master getName]] - [dict get $leakage [$twin getName]]}]
        if {$saving <= 0} continue
        lappend candidates [list $saving [$inst getName] $inst $twin]
    }
    lsort -real -decreasing -index 0 [lsort -index 1 $candidates]
}

# List the timing pins that a swap can move: the cell's outputs, the drivers of its inputs
# and the outputs of the cells that it drives
# A swap changes the cell's delay and the load on its drivers. It also changes the slew at
# the outputs of the cells that it drives, even on paths through their other inputs, because
# the timer takes the worst slew of all arcs of a pin. Clock and supply nets are left out.
proc recover_watched_pins {inst} {
    set outputs {}
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs [sta::db_to_sta_pin $iterm]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                foreach load_output [[$load getInst] getITerms] {
                    if {[$load_output isOutputSignal] && [$load_output getNet] ne "NULL"} {
                        lappend others [sta::db_to_sta_pin $load_output]
                    }
                }
            }
        } elseif {[$iterm isInputSignal]} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    lappend others [sta::db_to_sta_pin $driver]
                }
            }
        }
    }
    list $outputs $others
}

# Swap one cell to its twin and keep it only if the paths through it still meet their floors
# Each watched pin must keep the setup margin, or its slack from before where that was less;
# hold likewise with the hold margin. A cell whose outputs are already under the setup
# margin is not tried.
proc recover_try {inst twin setup_margin hold_margin} {
    lassign [recover_watched_pins $inst] outputs others
    foreach pin $outputs {
        if {[get_property $pin slack_max] < $setup_margin} {
            return 0
        }
    }
    set pins [concat $outputs $others]
    set before [lmap pin $pins { list [get_property $pin slack_max] [get_property $pin slack_min] }]
    set master [$inst getMaster]
    $inst swapMaster $twin
    foreach pin $pins slacks $before {
        lassign $slacks setup hold
        if {[get_property $pin slack_max] < min($setup_margin, $setup)
            || [get_property $pin slack_min] < min($hold_margin, $hold)} {
            $inst swapMaster $master
            return 0
        }
    }
    return 1
}

# Count the slew, capacitance and fanout violations
proc recover_electrical_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# Set the floors that no path may fall under
# A floor is the margin, or the worst slack from before where that was less. It sits 0.01 ps
# lower, so that the path that set it does not count as failing.
proc recover_floors {figures setup_margin hold_margin} {
    dict create setup_margin $setup_margin hold_margin $hold_margin \
        setup [expr {min($setup_margin, [dict get $figures setup_slow], [dict get $figures setup_fast]) - 0.01}] \
        hold_slow [expr {min($hold_margin, [dict get $figures hold_slow]) - 0.01}] \
        hold_fast [expr {min($hold_margin, [dict get $figures hold_fast]) - 0.01}] \
        electrical [dict get $figures electrical]
}

# List the worst path to each endpoint under a floor, at most a thousand a call
proc recover_failing_paths {floors} {
    set paths [find_timing_paths -path_delay max -slack_max [dict get $floors setup] \
        -group_path_count 1000 -endpoint_path_count 1]
    foreach corner {slow fast} {
        lappend paths {*}[find_timing_paths -path_delay min -corner $corner -slack_max [dict get $floors hold_$corner] \
            -group_path_count 1000 -endpoint_path_count 1]
    }
    return $paths
}

# Undo a batch's swaps on every path that now misses its floor
# Swaps is a dictionary of instance name to {instance master before the swap}. Each round
# takes back the batch's cells on the worst path to each failing endpoint. A path can also
# fail with none of them on it: a slower slew reaches it through the side inputs of its cells
# from a few levels back, or a swapped register loads a clock net a little otherwise. The
# batch's cells within three levels of the path's inputs go back then, or failing that those
# on the clock nets of its registers, and the whole batch where there are none. The batch
# also goes back where the electrical violations rose. Returns the swaps that stay.
proc recover_settle {swaps floors electrical_limit} {
    while {[dict size $swaps]} {
        set paths [recover_failing_paths $floors]
        if {![llength $paths]} break
        set names {}
        foreach path $paths {
            foreach point [get_property $path points] {
                lappend names [get_full_name [get_property [get_property $point pin] instance]]
            }
        }
        set names [lsort -unique $names]
        set undone [recover_undo $swaps $names]
        set where "on them"
        if {![llength $undone]} {
            set undone [recover_undo $swaps [recover_fanin $names 3]]
            set where "within three levels of their inputs"
        }
        if {![llength $undone]} {
            set undone [recover_undo $swaps [recover_clock_neighbours $paths [dict keys $swaps]]]
            set where "on the clock nets of their registers"
        }
        puts "Recovery: [llength $paths] paths under their floors, [llength $undone] swaps $where undone"
        if {![llength $undone]} {
            set swaps [recover_undo_all $swaps "paths fail with no swapped cell near them"]
        }
        foreach name $undone {
            dict unset swaps $name
        }
    }
    if {[dict size $swaps] && [recover_electrical_violations] > $electrical_limit} {
        set swaps [recover_undo_all $swaps "slew, capacitance or fanout violations rose"]
    }
    return $swaps
}

# List the instances that drive some instances' inputs, up to a number of levels back
proc recover_fanin {names levels} {
    set block [ord::get_db_block]
    set found {}
    set front $names
    for {set level 0} {$level < $levels} {incr level} {
        set next {}
        foreach name $front {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal]} {
                        lappend next [[$driver getInst] getName]
                    }
                }
            }
        }
        set front [lsort -unique $next]
        lappend found {*}$front
    }
    lsort -unique $found
}

# Undo the swaps of some instances, and return their names
proc recover_undo {swaps names} {
    set undone {}
    foreach name [lsort -unique $names] {
        if {![dict exists $swaps $name]} continue
        lassign [dict get $swaps $name] inst master
        $inst swapMaster $master
        lappend undone $name
    }
    return $undone
}

# List the instances among some names that share a clock net with a path's registers
proc recover_clock_neighbours {paths names} {
    set block [ord::get_db_block]
    set nets {}
    foreach path $paths {
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            set inst [$block findInst [get_full_name [get_property $pin instance]]]
            if {$inst ne "NULL"} {
                lappend nets {*}[recover_clock_nets $inst]
            }
        }
    }
    set nets [lsort -unique $nets]
    lmap name $names {
        set shared 0
        foreach net [recover_clock_nets [$block findInst $name]] {
            if {$net in $nets} {
                set shared 1
            }
        }
        if {!$shared} continue
        set name
    }
}

# List the names of the clock nets on an instance's inputs
proc recover_clock_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# Undo every swap of a batch
proc recover_undo_all {swaps reason} {
    dict for {name entry} $swaps {
        lassign $entry inst master
        $inst swapMaster $master
    }
    puts "Recovery: batch of [dict size $swaps] swaps undone, $reason"
    dict create
}

# Move candidates to their twins in batches, each settled before the next
# Returns the number of cells moved and their leakage saving in pW.
proc recover_pass {label candidates floors batch_size} {
    set setup_margin [dict get $floors setup_margin]
    set hold_margin [dict get $floors hold_margin]
    set electrical_limit [dict get $floors electrical]
    set moved 0
    set saved 0.0
    for {set first 0} {$first < [llength $candidates]} {incr first $batch_size} {
        set swaps [dict create]
        set savings [dict create]
        foreach candidate [lrange $candidates $first [expr {$first + $batch_size - 1}]] {
            lassign $candidate saving name inst twin
            set master [$inst getMaster]
            if {[recover_try $inst $twin $setup_margin $hold_margin]} {
                dict set swaps $name [list $inst $master]
                dict set savings $name $saving
            }
        }
        set tried [dict size $swaps]
        set swaps [recover_settle $swaps $floors $electrical_limit]
        dict for {name entry} $swaps {
            set saved [expr {$saved + [dict get $savings $name]}]
        }
        incr moved [dict size $swaps]
        puts [format "Recovery to %s: candidates %d to %d, %d swapped, %d kept; %d moved in all, %.1f nW saved; setup %.1f ps, hold %.1f ps" \
            $label [expr {$first + 1}] [expr {min($first + $batch_size, [llength $candidates])}] $tried [dict size $swaps] \
            $moved [expr {$saved / 1000.0}] [worst_slack -max] [worst_slack -min]]
    }
    list $moved $saved
}

# Gather the figures of the before and after table
# Setup counts at the slow corner, hold at both. Leakage is the sum of the cells' Liberty
# values at the corner that the leakage table was read for.
proc recover_figures {leakage} {
    set figures [dict create]
    dict set figures setup_slow [worst_slack -max -corner slow]
    dict set figures tns_slow [total_negative_slack -max -corner slow]
    dict set figures setup_fast [worst_slack -max -corner fast]
    dict set figures hold_slow [worst_slack -min -corner slow]
    dict set figures hold_fast [worst_slack -min -corner fast]
    dict set figures electrical [recover_electrical_violations]
    set counts [vt_counts]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    dict for {vt count} $counts {
        dict set figures $vt [expr {100.0 * $count / max($total, 1)}]
    }
    dict set figures cells $total
    set sum 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[dict exists $leakage $name]} {
            set sum [expr {$sum + [dict get $leakage $name]}]
        }
    }
    dict set figures leakage [expr {$sum / 1e6}]
    return $figures
}

# Print the before and after table
proc recover_print_table {before after leakage_corner} {
    set rows [list \
        setup_slow "Setup WNS at SS (ps)" tns_slow "Setup TNS at SS (ps)" setup_fast "Setup WNS at FF (ps)" \
        hold_slow "Worst hold at SS (ps)" hold_fast "Worst hold at FF (ps)" \
        SLVT "SLVT share (%)" LVT "LVT share (%)" RVT "RVT share (%)" cells "Cells" \
        electrical "Slew, cap, fanout violations" leakage "Leakage at $leakage_corner (uW)"]
    puts [format "%-30s %10s %10s" Figure Before After]
    foreach {key title} $rows {
        puts [format "%-30s %10.1f %10.1f" $title [dict get $before $key] [dict get $after $key]]
    }
}

# Stop where timing, the electrical checks or the Vt mix is missed
proc recover_check {before after slvt_limit rvt_floor} {
    set faults {}
    foreach {key title} {setup_slow "setup at SS" setup_fast "setup at FF" hold_slow "hold at SS" hold_fast "hold at FF"} {
        if {[dict get $after $key] < 0} {
            lappend faults [format "%s misses by %.1f ps" $title [expr {-[dict get $after $key]}]]
        }
    }
    if {[dict get $after electrical] > [dict get $before electrical]} {
        lappend faults "slew, capacitance or fanout violations rose to [dict get $after electrical]"
    }
    if {[dict get $after SLVT] > $slvt_limit} {
        lappend faults [format "SLVT is %.1f%% of cells, over %.0f%%" [dict get $after SLVT] $slvt_limit]
    }
    if {[dict get $after RVT] < $rvt_floor} {
        lappend faults [format "RVT is %.1f%% of cells, under %.0f%%" [dict get $after RVT] $rvt_floor]
    }
    if {[llength $faults]} {
        error "recovery failed: [join $faults {; }]"
    }
    puts "Recovery: timing met at both corners and the Vt mix met"
}
