# Checks that stop the flow

# Read constraints and stop at a name that matches nothing
proc read_constraints {file} {
    with_output_to_variable text { read_sdc $file }
    puts -nonewline $text
    set missed [regexp -all -line {STA-\d+\].* not found} $text]
    if {$missed} {
        error "$file: $missed names match nothing"
    }
}

# Read the constraints on extracted wires
# The port budgets count from the register whose clock arrival is the mean, picked when the
# constraints are read. Picked on placement estimates and timed on extracted wires, it gave the
# top's input hold paths 13 ps more at FF than sign-off reads, so the constraints are read again
# once the wires are extracted, and the wires extracted again for the loads that they set.
proc read_constraints_extracted {file rules} {
    extract_parasitics -for_timing -ext_model_file $rules
    read_constraints $file
    set_propagated_clock [all_clocks]
    extract_parasitics -for_timing -ext_model_file $rules
}

# Stop where check_setup finds a gap, such as an unconstrained endpoint
# Timing is brought up to date first, so that library warnings of the first update stay out
# of the findings. The spare flops' clock pins are tied low, so they are listed as unclocked;
# they and a heading left with no other item are passed over, and every other item fails.
proc check_constrained {} {
    report_worst_slack -max -digits 1
    with_output_to_variable text { check_setup -verbose }
    set found {}
    set heading ""
    set spares 0
    foreach line [split $text "\n"] {
        if {![regexp {\S} $line]} continue
        if {[regexp {^\s+spare_} $line]} {
            incr spares
        } elseif {[regexp {^\s} $line]} {
            if {$heading ne ""} {
                lappend found $heading
                set heading ""
            }
            lappend found $line
        } else {
            set heading $line
            if {![string match *unclocked* $line]} {
                lappend found $line
                set heading ""
            }
        }
    }
    if {$spares} {
        puts "Constraints: $spares unclocked spare flop clock pins passed over"
    }
    foreach line $found {
        puts $line
    }
    if {[llength $found]} {
        error "constraints leave endpoints or registers untimed"
    }
    puts "Constraints: every endpoint is timed"
}

# Stop at a supply pin on no supply net
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} {
                    puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
                }
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
    puts "Supplies: every supply pin is connected"
}

# Stop at a macro that is unplaced, off the grid, outside the core or on another
proc check_macros {allowed_orients} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$inst getOrient] ni $allowed_orients} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[$first getName] overlaps [$second getName]"
            }
        }
    }
    foreach fault $faults {
        puts "Macro: $fault"
    }
    if {[llength $faults]} {
        error "[llength $faults] macro faults"
    }
    puts "Macros: [llength $macros] placed legally"
}
