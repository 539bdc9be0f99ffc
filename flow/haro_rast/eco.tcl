# Top functional ECO

source [file join flow haro_rast setup.tcl]
source [file join flow lib reports.tcl]
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir [file join $::env(STAGE_DIR) reports]
file mkdir $report_dir
set output_root [file rootname $::env(STAGE_OUTPUT)]
set prefix $::env(ECO_PREFIX)
set db_block [ord::get_db_block]

# Read the plan
# It lists each endpoint whose logic changed, the cells of its new cone and the leaves that the
# cone reads (register, macro and port outputs of the frozen netlist).
source $::env(ECO_PLAN)
puts "ECO: [llength $eco_endpoints] endpoints, [llength $eco_cells] cells, [llength $eco_leaves] leaves"

# Follow the edits in the global router
global_route -start_incremental

# Count what the stage touches
set added_cells {}
set removed_cells {}
set touched_nets {}
set sites_before [llength [$db_block getInsts]]

proc touch_net {net} {
    global touched_nets
    if {[lsearch -exact $touched_nets [$net getName]] < 0} {
        lappend touched_nets [$net getName]
    }
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# Find the net that a leaf of the plan stands for
# A port's net runs through its input buffer first, so the buffered net is taken, as the cells
# of the frozen design read it.
proc leaf_net {kind name pin} {
    global db_block
    if {$kind eq "port"} {
        set bterm [$db_block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "ECO: port $name is not in the layout"
        }
        set net [$bterm getNet]
        while {[llength [net_loads $net]] == 1} {
            set load [lindex [net_loads $net] 0]
            if {![is_buffer [$load getInst]]} {
                break
            }
            set next [net_driver_of_inst [$load getInst]]
            if {$next eq "NULL"} {
                break
            }
            set net $next
        }
        return $net
    }
    set inst [$db_block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: instance $name is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: pin $name/$pin is not connected in the layout"
    }
    return [$iterm getNet]
}

proc net_driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Map the leaves and create the cone's nets
set nets {}
set anchors {}
foreach leaf $eco_leaves {
    lassign $leaf label kind name pin
    set net [leaf_net $kind $name $pin]
    dict set nets $label $net
    touch_net $net
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        lappend anchors [$driver getInst]
    }
    puts "ECO: leaf $label is [$net getName] ($kind $name $pin)"
}

# Find where each endpoint's logic enters
# Buffers that the repairs put in front of the endpoint (hold buffers among them) stay, and the
# new cone drives the net at their head. That net is driven again where nothing else reads it;
# otherwise the chain is moved to a net of its own.
set roots {}
foreach endpoint $eco_endpoints {
    lassign $endpoint kind name pin label
    set inst [$db_block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: endpoint $name is not in the layout"
    }
    set head [$inst findITerm $pin]
    set net [$head getNet]
    while {[llength [net_loads $net]] == 1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            break
        }
        set head [lindex [[$driver getInst] getITerms] 0]
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set head $iterm
            }
        }
        set net [$head getNet]
    }
    set old_driver [net_driver $net]
    if {$old_driver eq "NULL"} {
        error "ECO: the logic net [$net getName] of $name/$pin has no driver"
    }
    touch_net $net
    if {[llength [net_loads $net]] == 1} {
        $old_driver disconnect
        dict set nets $label $net
        puts "ECO: $name/$pin takes its new cone on [$net getName], driven until now by [[$old_driver getInst] getName]"
    } else {
        set root [odb::dbNet_create $db_block ${prefix}net_$label]
        $head disconnect
        $head connect $root
        dict set nets $label $root
        touch_net $root
        puts "ECO: $name/$pin moved from [$net getName] to [$root getName]"
    }
    lappend roots [$old_driver getInst]
    lappend anchors [$head getInst]
}

# Create the cone's cells
set cell_width 0
foreach cell $eco_cells {
    lassign $cell label master_name connections
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    set inst [odb::dbInst_create $db_block $master ${prefix}$label]
    foreach {pin label} $connections {
        if {![dict exists $nets $label]} {
            set net [odb::dbNet_create $db_block ${prefix}$label]
            dict set nets $label $net
            touch_net $net
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "ECO: $master_name has no pin $pin"
        }
        $iterm connect [dict get $nets $label]
    }
    lappend added_cells [$inst getName]
    incr cell_width [$master getWidth]
}

# Remove the logic that nothing reads any more
# Only combinational cells go; their input nets are followed back while they lose their last load.
set pending $roots
while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $removed_cells [$inst getName]] >= 0} {
        continue
    }
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [regexp {^(TIE|ICG)} [$master getName]]} {
        continue
    }
    set read 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
                set read 1
            }
        }
    }
    if {$read} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                set touched_nets [lsearch -all -inline -not -exact $touched_nets [$net getName]]
                odb::dbNet_destroy $net
            }
        } else {
            lappend inputs $net
        }
    }
    lappend removed_cells [$inst getName]
    puts "ECO: removed [$inst getName] ([$master getName]), which nothing reads"
    odb::dbInst_destroy $inst
    foreach net $inputs {
        touch_net $net
        if {[llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
            set driver [net_driver $net]
            if {$driver ne "NULL"} {
                lappend pending [$driver getInst]
            }
        }
    }
}

# Open room for the new cells beside their pins
# The fill cells nearest to the pins' centre are taken out, twice the new cells' width in all,
# and the legalizer places the new cells in those gaps with every other cell held.
set sum_x 0
set sum_y 0
set pins 0
foreach inst $anchors {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr pins
}
set centre_x [expr {$sum_x / $pins}]
set centre_y [expr {$sum_y / $pins}]
puts [format "ECO: new cells go near (%.2f, %.2f) um" [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]

set fills {}
foreach inst [$db_block getInsts] {
    if {[is_fill $inst]} {
        lassign [$inst getLocation] x y
        lappend fills [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $inst]
    }
}
set freed 0
foreach entry [lsort -integer -index 0 $fills] {
    if {$freed >= 2 * $cell_width} {
        break
    }
    set inst [lindex $entry 1]
    incr freed [[$inst getMaster] getWidth]
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
}
puts [format "ECO: %.3f um of fill taken out for %.3f um of cells" [ord::dbu_to_microns $freed] [ord::dbu_to_microns $cell_width]]

# Place the new cells with every other cell held
set held {}
foreach inst [$db_block getInsts] {
    if {[lsearch -exact $added_cells [$inst getName]] >= 0} {
        $inst setLocation $centre_x $centre_y
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach name $added_cells {
    set inst [$db_block findInst $name]
    lassign [$inst getLocation] x y
    puts [format "ECO: %s (%s) placed at (%.3f, %.3f) um" $name [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
check_placement -verbose

# Fill the gaps again and connect the supplies
set fill_cells {}
foreach suffix [kit_vt_suffixes $flow_vts] {
    foreach size {10 6 4 2 1} {
        lappend fill_cells DECAPx${size}_ASAP7_75t_$suffix
    }
    lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
set names_before {}
foreach inst [$db_block getInsts] {
    dict set names_before [$inst getName] 1
}
filler_placement -prefix ${prefix}FILL_ $fill_cells
foreach inst [$db_block getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
        lappend added_cells [$inst getName]
    }
}
global_connect

# Route the touched nets again
# Their old wires are removed, so only these nets are routed, on guides of an incremental
# global route.
foreach name $touched_nets {
    set net [$db_block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc [file join $report_dir eco_drc.rpt] -verbose 1
set violations [detailed_route_num_drvs]
puts "ECO: detailed route left $violations violations"

# Write the lists of what changed
set out [open [file join $report_dir eco_changes.txt] w]
foreach name $added_cells {
    puts $out "added $name [[[$db_block findInst $name] getMaster] getName]"
}
foreach name $removed_cells {
    puts $out "removed $name"
}
foreach name [lsort $touched_nets] {
    puts $out "rerouted $name"
}
close $out
puts "ECO: [llength $added_cells] cells added, [llength $removed_cells] removed, [llength $touched_nets] nets rerouted"

if {$violations > 0} {
    error "ECO: $violations routing violations remain, see [file join $report_dir eco_drc.rpt]"
}
write_db $::env(STAGE_OUTPUT)
