# Power sizing

# Give the next drive of a cell's function and flavour, smaller or larger, or nothing
# A twin has the same Liberty function and pins and the same flavour suffix. A smaller twin has
# less area and no more width, so that it fits where the cell stands; a larger one is the least
# area above the cell's. Cells barred from use are passed over.
proc size_twin {master direction} {
    set name [$master getName]
    set cell [lindex [get_lib_cells -quiet $name] 0]
    if {$cell eq "" || ![regexp {_([A-Z]+)$} $name -> flavour]} {
        return ""
    }
    set area [get_property $cell area]
    set best ""
    set best_area 0.0
    foreach twin [sta::find_equiv_cells $cell] {
        set twin_name [get_name $twin]
        if {![string match *_$flavour $twin_name] || [get_property $twin dont_use]} continue
        set twin_area [get_property $twin area]
        set twin_master [[ord::get_db] findMaster $twin_name]
        if {$twin_master eq "NULL"} continue
        if {$direction eq "smaller"} {
            if {$twin_area >= $area || $twin_area <= $best_area || [$twin_master getWidth] > [$master getWidth]} continue
        } elseif {$twin_area <= $area || ($best ne "" && $twin_area >= $best_area)} {
            continue
        }
        set best $twin_master
        set best_area $twin_area
    }
    return $best
}

proc size_smaller {master} {
    size_twin $master smaller
}

# Sum the input capacitance of a cell in fF
proc size_input_capacitance {master} {
    set cell [lindex [get_lib_cells [$master getName]] 0]
    set sum 0.0
    foreach port [get_lib_pins -of_objects $cell] {
        if {[get_property $port direction] eq "input"} {
            set sum [expr {$sum + [get_property $port capacitance]}]
        }
    }
    return $sum
}

# Tell whether a cell drives some load
# Spare cells drive nothing and keep the sizes of their clusters.
proc size_drives_loads {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                return 1
            }
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
            return 1
        }
    }
    return 0
}

# List the cells that may take a smaller drive, largest input capacitance saving first
# Each entry is {saving name instance twin}. Clock-tree cells, cells under dont_touch, cells on
# nets that case analysis holds and cells that drive nothing keep their size. Ties go by name.
proc size_candidates {} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        if {[$inst isDoNotTouch] || [recover_drives_clock $inst] || [recover_drives_held $inst]} continue
        if {![size_drives_loads $inst]} continue
        set twin [size_smaller $master]
        if {$twin eq ""} continue
        set saving [expr {[size_input_capacitance $master] - [size_input_capacitance $twin]}]
        lappend candidates [list $saving [$inst getName] $inst $twin]
    }
    lsort -real -decreasing -index 0 [lsort -index 1 $candidates]
}

# Give the worst slew at the loads of a cell's outputs
proc size_load_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $load] slew_max])}]
            }
        }
    }
    return $worst
}

# Resize one cell and keep it only if timing holds its floors and the slew its limit
proc size_try {inst twin setup_margin hold_margin slew_limit} {
    set master [$inst getMaster]
    if {![recover_try $inst $twin $setup_margin $hold_margin]} {
        return 0
    }
    if {[size_load_slew $inst] > $slew_limit} {
        $inst swapMaster $master
        return 0
    }
    return 1
}

# Resize candidates in batches, each settled before the next
# Returns the number of cells resized and their input capacitance saving in fF.
proc size_pass {label candidates floors slew_limit batch_size} {
    set setup_margin [dict get $floors setup_margin]
    set hold_margin [dict get $floors hold_margin]
    set electrical_limit [dict get $floors electrical]
    set resized {}
    set saved 0.0
    for {set first 0} {$first < [llength $candidates]} {incr first $batch_size} {
        set swaps [dict create]
        set savings [dict create]
        foreach candidate [lrange $candidates $first [expr {$first + $batch_size - 1}]] {
            lassign $candidate saving name inst twin
            set master [$inst getMaster]
            if {[size_try $inst $twin $setup_margin $hold_margin $slew_limit]} {
                dict set swaps $name [list $inst $master]
                dict set savings $name $saving
            }
        }
        set tried [dict size $swaps]
        set swaps [recover_settle $swaps $floors $electrical_limit]
        dict for {name entry} $swaps {
            set saved [expr {$saved + [dict get $savings $name]}]
            lappend resized [lindex $entry 0]
        }
        puts [format "Sizing %s: candidates %d to %d, %d resized, %d kept; %d in all, %.1f fF of input saved; setup %.1f ps, hold %.1f ps" \
            $label [expr {$first + 1}] [expr {min($first + $batch_size, [llength $candidates])}] $tried [dict size $swaps] \
            [llength $resized] $saved [worst_slack -max] [worst_slack -min]]
    }
    return $resized
}

# Sum the area of the cells in um2
proc size_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match CORE* [$master getType]]} {
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    return $area
}

# Route the nets of resized cells again
# A twin is no wider than its cell and keeps its place, so legalization moves nothing while
# the other cells are locked; the nets on the resized cells lose their wires, since the pins
# changed, and the router lays them again on their old guides.
proc size_route_changes {resized route_report} {
    set block [ord::get_db_block]
    set changed [dict create]
    foreach inst $resized {
        dict set changed [$inst getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set nets [dict create]
    foreach inst $resized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "Sizing: [dict size $nets] nets of [llength $resized] resized cells routed again"
    detailed_route -output_drc $route_report -verbose 1
    set violations [detailed_route_num_drvs]
    puts "Sizing: $violations violations left by the router"
    return $violations
}

# Stop where a figure fell under its floor or the Vt mix is missed
# Setup and hold may fall by the tolerance after routing again, and no lower than their
# floors before.
proc size_check {before after floors tolerance violations slvt_limit rvt_floor} {
    set faults {}
    if {[dict get $after setup_slow] < min([dict get $floors setup], [dict get $before setup_slow]) - $tolerance} {
        lappend faults [format "setup at SS fell to %.1f ps" [dict get $after setup_slow]]
    }
    foreach corner {slow fast} {
        if {[dict get $after hold_$corner] < min([dict get $floors hold_$corner], [dict get $before hold_$corner]) - $tolerance} {
            lappend faults [format "hold at the %s corner fell to %.1f ps" $corner [dict get $after hold_$corner]]
        }
    }
    if {$violations > 0} {
        lappend faults "$violations routing violations remain"
    }
    if {[llength $faults]} {
        error "sizing failed: [join $faults {; }]"
    }
    recover_check $before $after $slvt_limit $rvt_floor
}

# List the buffers between each input port and its registers
# The walk follows single buffers only, so that a port that fans out into logic ends there.
proc size_port_buffers {ports} {
    set found {}
    foreach port [get_ports $ports] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
            if {[llength $loads] != 1} break
            set inst [[lindex $loads 0] getInst]
            if {![string match BUFx* [[$inst getMaster] getName]]} break
            lappend found $inst
            set net [[$inst findITerm Y] getNet]
        }
    }
    return $found
}

# Give the buffers on the input ports' paths the drive and Vt that split setup and hold best
# An input register's window between the budgets' setup at the slow corner and their hold at
# either corner is narrow, and a hold buffer chosen for hold alone (BUFx4, 33 ps at the slow
# corner) took all the setup room of the record inputs. Each buffer takes, in two rounds, the
# buffer cell whose smaller margin over the targets is largest; legalization follows, or with
# in_place set only cells no wider than the buffer are taken. Returns the buffers that changed.
proc size_port_paths {ports setup_target hold_target {in_place 0}} {
    set masters [size_buffer_masters]
    set buffers [size_port_buffers $ports]
    set changed [dict create]
    for {set round 1} {$round <= 2} {incr round} {
        foreach inst $buffers {
            set kept [$inst getMaster]
            if {[size_split_buffer $inst $masters $setup_target $hold_target $in_place] ne $kept} {
                dict set changed [$inst getName] $inst
            }
        }
    }
    puts [format "Port paths: %d buffers on the paths of %s, %d resized" [llength $buffers] $ports [dict size $changed]]
    return [dict values $changed]
}

# List the buffer cells that the splits try, every drive in every flavour
proc size_buffer_masters {} {
    set masters {}
    foreach size {2 3 4 4f 5} {
        foreach suffix {R L SL} {
            set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$suffix]
            if {$master ne "NULL"} {
                lappend masters $master
            }
        }
    }
    return $masters
}

# Give a buffer the cell whose smaller margin over the setup and hold targets is largest
# With in_place set, only cells no wider than the buffer are tried. Returns the cell kept.
proc size_split_buffer {inst masters setup_target hold_target in_place} {
    set pin [get_pins [$inst getName]/Y]
    set kept [$inst getMaster]
    set best $kept
    set best_score [expr {min([get_property $pin slack_max] - $setup_target, [get_property $pin slack_min] - $hold_target)}]
    foreach master $masters {
        if {$master eq $kept || ($in_place && [$master getWidth] > [$kept getWidth])} continue
        $inst swapMaster $master
        set score [expr {min([get_property $pin slack_max] - $setup_target, [get_property $pin slack_min] - $hold_target)}]
        if {$score > $best_score} {
            set best $master
            set best_score $score
        }
    }
    $inst swapMaster $best
    return $best
}
