# Floorplan and scan check

# Read the block's settings and the placed database
set block_name $::env(BLOCK)
source [file join flow $block_name setup.tcl]
read_db $::env(CHECK_DB)
puts "Checking $::env(CHECK_DB) against the settings of $block_name"

# Choose the sections of each level
# A top's outline and pins are held by its pin comparison and its channels by the channel check,
# so here a top, the one whose settings name a tile, is held to its macros, scan flops, spares,
# chains and layers. Its grid joins the tiles' M6 straps to M8 through M7 stripes and crosses the
# die on M9.
set sections {utilization band pins macros spares scan_flops chains layers}
if {[info exists tile_master]} {
    set sections {macros spares scan_flops chains layers}
    set scan_clocks {core_clk apb_clk}
    set grid_layers {M1 M2 M5 M7 M8 M9}
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failed {}

# Report one check
proc verdict {name faults {summary ""}} {
    global failed
    foreach fault [lrange $faults 0 9] {
        puts "  $name: $fault"
    }
    if {[llength $faults] > 10} {
        puts "  $name: and [expr {[llength $faults] - 10}] more"
    }
    if {[llength $faults]} {
        puts "FAIL $name ([llength $faults])"
        lappend failed $name
    } else {
        puts "pass $name $summary"
    }
}

# Convert database units to microns
proc microns {value} {
    ord::dbu_to_microns $value
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Split a line of comma-separated fields, any of them in double quotes
proc split_fields {line} {
    set fields {}
    while {[regexp {^\s*(?:"((?:[^"]|"")*)"|([^,]*?))\s*(,|$)(.*)$} $line -> quoted plain separator line]} {
        lappend fields [expr {$quoted ne "" ? [string map {{""} {"}} $quoted] : $plain}]
        if {$separator eq ""} break
    }
    return $fields
}

# Read the list of spares that a metal-only fix used
# Each listed spare must be a spare cell of the database, of the listed cell. A listed flop is
# checked as a scan flop, and a listed cell may leave its ties; every other spare stays tied.
set spares_used [dict create]
set list_faults {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set spares_file $::env(SPARES_USED)
    if {![file readable $spares_file]} {
        lappend list_faults "the list of used spares $spares_file is missing"
    } else {
        set channel [open $spares_file]
        set rows {}
        foreach line [split [read $channel] "\n"] {
            if {[string trim $line] eq "" || [string match "#*" $line]} continue
            lappend rows [split_fields $line]
        }
        close $channel
        if {[lindex $rows 0] ne {instance cell function x_um y_um}} {
            lappend list_faults "$spares_file does not begin with the header instance,cell,function,x_um,y_um"
            set rows {}
        }
        foreach row [lrange $rows 1 end] {
            lassign $row name cell function x y
            set inst [$block findInst $name]
            if {[llength $row] != 5 || ![string is double -strict $x] || ![string is double -strict $y]} {
                lappend list_faults "$spares_file: unparsed entry \"[join $row ,]\""
            } elseif {[dict exists $spares_used $name]} {
                lappend list_faults "$spares_file lists $name twice"
            } elseif {$inst eq "NULL"} {
                lappend list_faults "the list of used spares names $name, which the database does not hold"
            } elseif {![string match spare_* $name]} {
                lappend list_faults "the list of used spares names $name, which is not a spare"
            } elseif {[[$inst getMaster] getName] ne $cell} {
                lappend list_faults "the list of used spares gives $name as $cell, the database as [[$inst getMaster] getName]"
            } else {
                dict set spares_used $name $inst
            }
        }
        puts "Used spares: [dict size $spares_used] listed in $spares_file"
    }
}

# Check the outline and the utilization
if {"utilization" in $sections} {
    set faults {}
    if {abs($die_height / $die_width - 2.0) > 0.005} {
        lappend faults [format "outline %.2f x %.2f um is not twice as tall as wide" $die_width $die_height]
    }
    set property [odb::dbDoubleProperty_find $block floorplan_cell_area]

    # Count the spare cells with the floorplan's cells
    # They are placed after the floorplan, but they are planned cells and take their room.
    set spare_area 0.0
    set spare_count 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            set master [$inst getMaster]
            set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            incr spare_count
        }
    }
    if {$property eq "NULL"} {
        lappend faults "the database holds no floorplan cell area"
    } else {
        set planned [expr {([$property getValue] + $spare_area) / $core_area}]
        puts [format "Floorplan cells %.1f um2 and %d spare cells %.1f um2 on a core of %.1f um2 (%.1f%%)" \
            [$property getValue] $spare_count $spare_area $core_area [expr {100 * $planned}]]
        if {abs($planned - $utilization) > $utilization_tolerance} {
            lappend faults [format "floorplan utilization %.1f%% is not within %.1f points of %.1f%%" \
                [expr {100 * $planned}] [expr {100 * $utilization_tolerance}] [expr {100 * $utilization}]]
        }
    }
    set placed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE CORE_WELLTAP} || [$master isBlock]} {
            set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    set placed [expr {$placed_area / $core_area}]
    if {$placed > $placed_utilization_limit} {
        lappend faults [format "placed utilization %.1f%% is over %.1f%%" [expr {100 * $placed}] [expr {100 * $placed_utilization_limit}]]
    }
    verdict utilization $faults [format "(outline %.2f x %.2f um, placed %.1f%%)" $die_width $die_height [expr {100 * $placed}]]
}

# Check the band kept free on its layer
if {"band" in $sections} {
    set faults {}
    set band_layer_db [$tech findLayer $band_layer]
    set band_bottom [expr {$die_height * $band_bottom_share}]
    set band_top [expr {$die_height * $band_top_share}]
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $band_layer_db} continue
        if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]
            && [microns [$box yMin]] <= $band_bottom + 0.001 && [microns [$box yMax]] >= $band_top - 0.001} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend faults [format "no %s blockage covers the band from %.2f to %.2f um" $band_layer $band_bottom $band_top]
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $band_layer_db} continue
                if {[microns [$box yMax]] > $band_bottom && [microns [$box yMin]] < $band_top} {
                    lappend faults [format "%s strap on %s at y %.2f um lies in the band" [$net getName] $band_layer [microns [$box yMin]]]
                }
            }
        }
    }
    verdict band $faults [format "(%s free from %.2f to %.2f um)" $band_layer $band_bottom $band_top]
}

# Check pin sides, layer and height
if {"pins" in $sections} {
    set faults {}
    set pin_layer_db [$tech findLayer $pin_layer]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set side ""
        foreach pattern $west_pins {
            if {[string match $pattern $name]} { set side west }
        }
        foreach pattern $east_pins {
            if {[string match $pattern $name]} { set side east }
        }
        if {$side eq ""} {
            lappend faults "$name is on neither side's list"
            continue
        }
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        if {![llength $boxes]} {
            lappend faults "$name has no pin shape"
        }
        foreach box $boxes {
            if {[$box getTechLayer] ne $pin_layer_db} {
                lappend faults "$name is on [[$box getTechLayer] getName], not $pin_layer"
            }
            if {($side eq "west" && [$box xMin] != [$die xMin]) || ($side eq "east" && [$box xMax] != [$die xMax])} {
                lappend faults "$name is not on the $side edge"
            }
            if {[microns [$box yMin]] < $band_bottom || [microns [$box yMax]] > $band_top} {
                lappend faults [format "%s at y %.2f um is outside the band" $name [microns [$box yMin]]]
            }
        }
    }
    verdict pins $faults "([llength [$block getBTerms]] ports)"
}

# Check macros and their orientation
set faults {}
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    if {[$inst getOrient] ni $macro_orients} {
        lappend faults "[$inst getName] has orientation [$inst getOrient], allowed: $macro_orients"
    }
}
verdict macros $faults "($macro_count macros)"

# Give the inputs behind a net, through buffers and inverters
proc loads_through_repeaters {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master_name]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[loads_through_repeaters [$out getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Give a net and the nets behind its buffers and inverters
proc nets_through_repeaters {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend found {*}[nets_through_repeaters [$out getNet]]
            }
        }
    }
    return $found
}

# Give the source behind a net, through buffers, inverters and clock gates
proc source_through_repeaters {net} {
    if {[llength [$net getBTerms]]} {
        return [[lindex [$net getBTerms] 0] getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set input [expr {[regexp {^ICG} $master_name] ? "CLK" : "A"}]
        if {[regexp {^(BUF|INV|HB|ICG)} $master_name]} {
            return [source_through_repeaters [[$inst findITerm $input] getNet]]
        }
        return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    return "nothing"
}

# Give the faults of a spare that no fix has used: an input off the ties or a driven output
proc unused_spare_faults {inst} {
    set faults {}
    set tie [string match TIELO* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_lo_*_net [$net getName]])} {
            lappend faults "spare [$inst getName] has [[$iterm getMTerm] getName] off its cluster's ties"
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && !$tie} {
            lappend faults "spare [$inst getName] drives [$net getName] from [[$iterm getMTerm] getName]"
        }
    }
    return $faults
}

# Check the list of used spares and hold every other spare gate to its ties
set faults $list_faults
set spare_gates 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [dict exists $spares_used [$inst getName]]} continue
    if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} continue
    incr spare_gates
    lappend faults {*}[unused_spare_faults $inst]
}
verdict spares $faults "([dict size $spares_used] used spares listed, $spare_gates other spare gates and ties unused)"

# Check that every flop is a scan flop on the clock and the enable
# A listed spare flop has become a register of the design and is checked as one.
set faults {}
set flops [scan_flops]
dict for {name inst} $spares_used {
    if {[string match $kit_scan_flops [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set flop_names [dict create]
foreach inst $flops {
    dict set flop_names [$inst getName] 1
}
set spare_flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name] || [dict exists $flop_names [$inst getName]]} continue
    if {![string match spare_* [$inst getName]]} {
        lappend faults "[$inst getName] ($master_name) is no scan flop"
        continue
    }

    # Hold a spare flop to its ties, off every chain and clock
    incr spare_flops
    lappend faults {*}[unused_spare_faults $inst]
}
foreach inst $flops {
    set clock [source_through_repeaters [[$inst findITerm CLK] getNet]]
    if {$clock ni $scan_clocks} {
        lappend faults "[$inst getName] is clocked from $clock"
    }
    set enable_net [[$inst findITerm SE] getNet]
    if {$enable_net eq "NULL" || [source_through_repeaters $enable_net] ne $scan_enable} {
        lappend faults "[$inst getName] has SE off $scan_enable"
    }
}
verdict scan_flops $faults "([llength $flops] scan flops on $scan_clocks, $spare_flops spare flops tied off)"

# Trace each chain from its input to its output
# At the top a chain passes tile chains, from a tile's scan input to its scan output of the same
# number, and only the top's own flops are counted.
set faults {}
set seen [dict create]
set tile_pins [dict create]
set lengths {}
set tile_counts {}
set links {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "$scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend faults "$scan_in\[$chain\] is missing or drives nothing"
        continue
    }
    set net [$port getNet]
    set length 0
    set tile_chains 0
    set previous ""
    while 1 {
        set ends {}
        foreach reached [nets_through_repeaters $net] {
            foreach bterm [$reached getBTerms] {
                if {[string match "${scan_out}\\\[*" [$bterm getName]]} {
                    lappend ends [$bterm getName]
                }
            }
        }
        if {[llength $ends]} {
            if {[lindex $ends 0] ne "$scan_out\[$chain\]"} {
                lappend faults "chain $chain ends at [lindex $ends 0]"
            }
            break
        }
        set scan_inputs [lmap iterm [loads_through_repeaters $net] {
            set pin [[$iterm getMTerm] getName]
            if {$pin ne "SI" && !([[[$iterm getInst] getMaster] isBlock] && [string match "${scan_in}\\\[*" $pin])} continue
            set iterm
        }]
        if {[llength $scan_inputs] != 1} {
            lappend faults "chain $chain breaks after [expr {$previous eq "" ? "its input" : [$previous getName]}] ([llength $scan_inputs] scan inputs)"
            break
        }
        set inst [[lindex $scan_inputs 0] getInst]

        # Pass a tile's chain
        if {[[$inst getMaster] isBlock]} {
            set pin [[[lindex $scan_inputs 0] getMTerm] getName]
            set output_pin $scan_out[string range $pin [string length $scan_in] end]
            if {[dict exists $tile_pins "[$inst getName]/$pin"]} {
                lappend faults "chain $chain passes [$inst getName]/$pin twice"
                break
            }
            dict set tile_pins "[$inst getName]/$pin" $chain
            incr tile_chains
            set previous ""
            set output [$inst findITerm $output_pin]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                lappend faults "chain $chain stops at [$inst getName]/$output_pin, which is open"
                break
            }
            set net [$output getNet]
            continue
        }
        if {[string match spare_* [$inst getName]] && ![dict exists $spares_used [$inst getName]]} {
            lappend faults "chain $chain passes the spare [$inst getName], which no list of used spares names"
            break
        }
        if {[dict exists $seen [$inst getName]]} {
            lappend faults "chain $chain passes [$inst getName] twice"
            break
        }
        dict set seen [$inst getName] $chain
        if {$previous ne ""} {
            lassign [scan_center $previous] x0 y0
            lassign [scan_center $inst] x1 y1
            lappend links [expr {[microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
        }
        set previous $inst
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend faults "chain $chain stops at [$inst getName], whose QN is open"
            break
        }
    }
    lappend lengths $length
    lappend tile_counts $tile_chains
}
set inputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] "${scan_in}\\\[*"]]
if {$inputs != $scan_chains} {
    lappend faults "$inputs scan inputs for $scan_chains chains"
}
if {[dict size $seen] != [llength $flops]} {
    lappend faults "[expr {[llength $flops] - [dict size $seen]}] scan flops are on no chain"
}

# Compare the lengths of chains that pass as many tile chains
# At the top the APB chain passes no tile and is held to no other chain's length.
set groups [dict create]
foreach length $lengths count $tile_counts {
    dict lappend groups $count $length
}
dict for {count group} $groups {
    if {[tcl::mathfunc::max {*}$group] - [tcl::mathfunc::min {*}$group] > 1} {
        lappend faults "chain lengths [join $group {, }] differ by more than one"
    }
}
set mean_link 0.0
if {[llength $links]} {
    set mean_link [expr {[tcl::mathop::+ {*}$links] / [llength $links]}]
    set spacing [expr {sqrt($core_area / max([llength $flops], 1))}]
    if {$mean_link > 3 * $spacing} {
        lappend faults [format "mean link of %.2f um is over three times the flop spacing of %.2f um, so the chains are not stitched by location" $mean_link $spacing]
    }
}
set tile_summary [expr {[dict size $tile_pins] ? ", [dict size $tile_pins] tile chains passed" : ""}]
verdict chains $faults [format "(%d chains of %s flops%s, mean link %.2f um)" $scan_chains [join $lengths {, }] $tile_summary $mean_link]

# Check routing layers and supply layers
set faults {}
lassign [split $signal_layers -] lowest highest
set low_level [[$tech findLayer $lowest] getRoutingLevel]
set high_level [[$tech findLayer $highest] getRoutingLevel]
if {[$block getMinRoutingLayer] != $low_level || [$block getMaxRoutingLayer] != $high_level} {
    lappend faults "routing layers are levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not $signal_layers"
}
set supply_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] ni $supply_layers} {
                lappend supply_layers [$layer getName]
            }
        }
    }
}
if {[lsort $supply_layers] ne [lsort $grid_layers]} {
    lappend faults "the grid uses [lsort $supply_layers], not $grid_layers"
}
# Supply pins stand on the grid's layers, signal pins no higher than the signal layers
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$supply && [$layer getName] ni $grid_layers} {
                lappend faults "supply pin [$bterm getName] has a shape on [$layer getName], off the grid"
            } elseif {!$supply && [$layer getRoutingLevel] > $high_level} {
                lappend faults "[$bterm getName] has a shape on [$layer getName]"
            }
        }
    }
}
verdict layers $faults "(signals $signal_layers, grid [lsort $supply_layers])"

# Name the sections that other checks hold at this level
set left_out [lmap name {utilization band pins} { if {$name in $sections} continue; set name }]
if {[llength $left_out]} {
    puts "Not checked at $block_name: [join $left_out {, }], which checks of their own hold"
}

if {[llength $failed]} {
    puts "Floorplan check FAILED: [join $failed {, }]"
    exit 1
}
puts "Floorplan check passed"
