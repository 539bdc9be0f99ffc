# Tile abstract and timing views

source [file join flow lib kit.tcl]
source [file join flow lib checks.tcl]

set block rast_tile
set func_sdc constraints/rast_tile/func.sdc
set view_dir [file join $::env(STAGE_DIR) abstract]
file mkdir $view_dir

# Read one corner only
# A session with several corners gives every view the slow clock-to-output, which hides hold
# misses at the top, so each corner's view is written in a session of its own.
set corner $::env(ABSTRACT_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set flow_vts {RVT LVT SLVT}
define_corners $corner
foreach lib [kit_liberty $process $flow_vts] {
    read_liberty -corner $corner $lib
}
read_lef $kit_tech_lef
foreach lef [kit_cell_lefs $flow_vts] {
    read_lef $lef
}
read_db $::env(STAGE_INPUT)

# Drop the obstructions that lie within a pin's own shape
# Where the tile's wire covers a pin, the abstract repeats the pin as an obstruction, and the
# top's wire that ends on the pin then breaks the end-of-line keep-out against the tile, though
# both are the pin's net (seen on core_clk and rec_data[55]).
proc drop_pin_obstructions {file} {
    set in [open $file]
    set lines [split [read $in] "\n"]
    close $in

    # Collect the pins' rectangles by layer
    set pins {}
    set section ""
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*PIN\s} $line]} {
            set section pin
        } elseif {[regexp {^\s*OBS\s*$} $line]} {
            set section obstruction
        }
        regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
        if {$section eq "pin" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            dict lappend pins $layer [list $x1 $y1 $x2 $y2]
        }
    }

    # Write every line but the obstructions inside a pin of their layer
    set kept {}
    set dropped 0
    set section ""
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set section obstruction
        }
        regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
        if {$section eq "obstruction" && [dict exists $pins $layer]
                && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            set inside 0
            foreach pin [dict get $pins $layer] {
                lassign $pin px1 py1 px2 py2
                if {$x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2} {
                    set inside 1
                    break
                }
            }
            if {$inside} {
                incr dropped
                continue
            }
        }
        lappend kept $line
    }
    set out [open $file w]
    puts -nonewline $out [join $kept "\n"]
    close $out
    puts "Abstract: $dropped obstructions within pins dropped"
}

# Write the LEF with the band open
# The M6 blockage over the band only kept the tile's own router out, so it is removed before
# the LEF is written. Shapes are merged at the default bloat and occupied layers are not
# blocked whole, so the band stays open to the top's buses.
if {$corner eq "slow"} {
    set tile_db [ord::get_db_block]
    set band_layer [[ord::get_db_tech] findLayer M6]
    foreach obstruction [$tile_db getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $band_layer} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef [file join $view_dir $block.lef]
    drop_pin_obstructions [file join $view_dir $block.lef]
}

# Read the functional constraints without driving cells
# A driving cell on an input, the clock among them, would be counted into every arc of the
# view and again by the top's own driver, so set_driving_cell is muted while the SDC is read.
set ::clock_tree_built 1
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_constraints $func_sdc
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Extract the routed wires and write the view
source [file join $kit_platform setRC.tcl]
extract_parasitics -for_timing -ext_model_file [file join $kit_platform rcx_patterns.rules]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set view_name ${block}_[string tolower $process]
write_timing_model -library_name $view_name [file join $view_dir $view_name.lib]

# Write how far the view's latest register lies above the registers' mean
# The view gives only the earliest and the latest register behind the clock pin, while the top
# aligns the tiles' mean with its own registers. With an ideal edge at the pin, the late arrival
# at every register's clock pin is read here, and the view's late latency, derated as the top
# derates it, is compared with their mean. The top's clock tree reads the difference.
source [file join flow haro_rast view_latency.tcl]
set late_derate 1.05
set arrivals {}
set early_arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [string match spare_* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set pin [get_pins [$clock_pin getName]]
    set arrival [get_property $pin arrival_max_rise]
    set early_arrival [get_property $pin arrival_min_rise]
    if {[string is double -strict $arrival] && [string is double -strict $early_arrival]} {
        lappend arrivals $arrival
        lappend early_arrivals $early_arrival
    }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set register_early_mean [expr {[tcl::mathop::+ {*}$early_arrivals] / [llength $early_arrivals]}]
set view_late [expr {$late_derate * [view_latency [read_view_latency [file join $view_dir $view_name.lib] core_clk] late 0.0]}]
set channel [open [file join $view_dir $view_name.clock] w]
puts $channel "# Generated by flow/rast_tile/abstract.tcl from the tile's final layout"
puts $channel [format "registers %d" [llength $arrivals]]
puts $channel [format "register_mean_ps %.2f" $register_mean]
puts $channel [format "view_late_ps %.2f" $view_late]
puts $channel [format "late_over_mean_ps %.2f" [expr {$view_late - $register_mean}]]
close $channel
puts [format "Abstract: the view's late latency, %.1f ps derated, lies %.1f ps above the mean of %d registers" \
    $view_late [expr {$view_late - $register_mean}] [llength $arrivals]]

# Limit the data inputs' transition in a view
# The view gives each input the limit of its first cell, about 160 ps, while the tile is timed
# and closed with its data inputs at the edge of its constraints or slower. The view itself carries
# that edge as each data input's limit, so that the top's sign-off judges every tile pin with its
# own extraction. The top's layout stages read a copy with the top's tighter aim of 45 ps on the
# router's estimate, since sign-off's extraction reads these edges up to 18% above the router's.
set layout_edge_aim 45
proc limit_input_transitions {lib_file limit patterns output_file} {
    set channel [open $lib_file]
    set lines [split [read $channel] "\n"]
    close $channel
    set pin ""
    set limited 0
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin ""
            set bus [regsub {\[\d+\]$} $name ""]
            foreach pattern $patterns {
                if {[string match $pattern $name] || [string match $pattern $bus]} {
                    set pin $name
                }
            }
        }
        if {$pin ne "" && [regexp {^(\s*max_transition : )([0-9.]+);} $line -> prefix value] && $value > $limit} {
            set line "$prefix$limit;"
            incr limited
            set pin ""
        }
        lappend kept $line
    }
    if {$limited == 0} {
        error "no input pin of $lib_file matches $patterns"
    }
    set channel [open $output_file w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    puts "Abstract: $limited input pins limited to $limit ps of transition in $output_file"
}

# Ask the top's layout for the tile's port budgets
# The top's own timing sees each path across a tile pin whole, with the tile's real part, so
# its layout stages could give a group any split that the whole path allowed, and the top's
# part of a group moved by up to 200 ps between layouts. The top's layout copies therefore
# carry each port's budget: an input's setup constraint is at least the period less the
# uncertainty, the budget and the registers' mean latency, as if the tile took all the room its
# budget leaves it, and an output's clock-to-output delay likewise; at the fast corner the hold
# constraints and the early output delays answer the minimum budgets, from the registers' early
# mean latency.
proc read_budgets {sdc_file} {
    set channel [open $sdc_file]
    set text [read $channel]
    close $channel
    set budgets {}
    foreach line [split $text "\n"] {
        if {[regexp {^set_(input|output)_delay \{\*\}\$outside -(max|min) (-?[0-9.]+) \[get_ports \{?([^\]\}]+)\}?\]} \
                $line -> direction side value patterns]} {
            lappend budgets [list $direction $side $value $patterns]
        }
    }
    if {![llength $budgets]} {
        error "$sdc_file gives no port budget"
    }
    return $budgets
}

proc budget_of {budgets name side} {
    set bus [regsub {\[\d+\]$} $name ""]
    foreach entry $budgets {
        lassign $entry direction entry_side value patterns
        if {$entry_side ne $side} continue
        foreach pattern $patterns {
            if {[string match $pattern $name] || [string match $pattern $bus]} {
                return $value
            }
        }
    }
    return ""
}

proc ask_budgets {lib_file budgets corner register_mean} {
    set period 833.0
    set setup_uncertainty 30.0
    set hold_uncertainty 8.0
    set channel [open $lib_file]
    set lines [split [read $channel] "\n"]
    close $channel
    set pin ""
    set timing_type ""
    set bound ""
    set raised 0
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
            set direction ""
        }
        regexp {^\s*direction : (\w+);} $line -> direction
        regexp {^\s*timing_type : (\w+);} $line -> timing_type
        if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> table]} {
            set bound ""
            if {$corner eq "slow" && $direction eq "input" && $timing_type eq "setup_rising" && [string match *_constraint $table]} {
                set budget [budget_of $budgets $pin max]
                if {$budget ne ""} {
                    set bound [list max [expr {$period - $setup_uncertainty - $budget - $register_mean}]]
                }
            } elseif {$corner eq "slow" && $direction eq "output" && $timing_type eq "rising_edge" && [string match cell_* $table]} {
                set budget [budget_of $budgets $pin max]
                if {$budget ne ""} {
                    set bound [list max [expr {$register_mean + $period - $setup_uncertainty - $budget}]]
                }
            } elseif {$corner eq "fast" && $direction eq "input" && $timing_type eq "hold_rising" && [string match *_constraint $table]} {
                set budget [budget_of $budgets $pin min]
                if {$budget ne ""} {
                    set bound [list max [expr {$register_mean - $hold_uncertainty + $budget}]]
                }
            } elseif {$corner eq "fast" && $direction eq "output" && $timing_type eq "rising_edge" && [string match cell_* $table]} {
                set budget [budget_of $budgets $pin min]
                if {$budget ne ""} {
                    set bound [list min [expr {$register_mean + $hold_uncertainty - $budget}]]
                }
            }
        }
        if {$bound ne "" && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
            lassign $bound kind limit
            set values [lmap value [split $numbers ,] {
                set new [expr {$kind eq "max" ? max($value, $limit) : min($value, $limit)}]
                if {$new != $value} {
                    incr raised
                }
                format %.2f $new
            }]
            set line "$head[join $values ,]$tail"
        }
        if {$bound ne "" && [string match *\)\;* $line]} {
            set bound ""
        }
        lappend kept $line
    }
    set channel [open $lib_file w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    puts "Abstract: $raised table values of $lib_file bounded by the port budgets"
}

# Read the data inputs' edge from the constraints
set channel [open constraints/rast_tile/interface.sdc]
set interface_sdc [read $channel]
close $channel
if {![regexp -line {^set data_inputs \[get_ports \{([^\}]+)\}\]} $interface_sdc -> data_patterns]
        || ![regexp -line {^set data_input_limit ([0-9.]+)$} $interface_sdc -> data_edge]} {
    error "constraints/rast_tile/interface.sdc gives no edge limit of the data inputs"
}

# Write the view with the edge as its limit, and the top's layout copy
set view_file [file join $view_dir $view_name.lib]
limit_input_transitions $view_file $data_edge $data_patterns $view_file
if {$corner ne "typical"} {
    set layout_file [file join $view_dir ${view_name}_layout.lib]
    limit_input_transitions $view_file $layout_edge_aim $data_patterns $layout_file
    ask_budgets $layout_file [read_budgets constraints/rast_tile/interface.sdc] $corner \
        [expr {$corner eq "fast" ? $register_early_mean : $register_mean}]
}
