# Scan swap and stitch

# Replace each flop by its scan twin
# The twin keeps the flop's name, place and nets; SE joins the scan enable and SI stays open
# until the chains are stitched. Returns the number of flops swapped.
proc scan_swap_flops {scan_enable} {
    global kit_scan_twins
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master_name -> base suffix]} continue
        if {![dict exists $kit_scan_twins $base]} continue
        set twin [$db findMaster "[dict get $kit_scan_twins $base]_$suffix"]
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr count
    }
    puts "Scan swap: $count flops replaced by scan twins"
    return $count
}

# List the scan flops of the block, in every size that repair may choose
# Spare flops stay off the chains, so that a later fix can use them without a new chain order.
proc scan_flops {} {
    global kit_scan_flops
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $kit_scan_flops [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Give the center of an instance in database units
proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops in columns from west to east, up and down in turn
proc scan_snake {flops width height} {
    set count [llength $flops]
    set columns [expr {max(1, round(sqrt(double($count) * $width / max($height, 1))))}]
    set xs [lmap inst $flops { lindex [scan_center $inst] 0 }]
    set left [tcl::mathfunc::min {*}$xs]
    set span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $left + 1)}]
    set keyed {}
    foreach inst $flops x $xs {
        set column [expr {min($columns - 1, int(double($x - $left) * $columns / $span))}]
        set y [lindex [scan_center $inst] 1]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key [$inst getName] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }
}

# Stitch the scan flops into chains by location
# The flops are cut into horizontal stripes of equal count, one chain each, and each stripe is
# ordered as a snake from west to east. The chain whose input pin lies lowest takes the lowest
# stripe. Each chain starts at scan_in[i] and ends at scan_out[i]; the output port leaves
# its tie cell for the last flop's QN. SDFH has only QN, so a chain inverts at every flop.
proc scan_stitch {chain_count scan_in scan_out} {
    set block [ord::get_db_block]
    set flops [scan_flops]
    set ys [lmap inst $flops { lindex [scan_center $inst] 1 }]
    set by_height [lmap entry [lsort -integer -index 0 [lsort -index 1 [lmap inst $flops y $ys { list $y [$inst getName] $inst }]]] { lindex $entry 2 }]

    # Rank the chains by the height of their input pins
    set ranked {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set bterm [$block findBTerm "$scan_in\[$chain\]"]
        set box [$bterm getBBox]
        lappend ranked [list [expr {([$box yMin] + [$box yMax]) / 2}] $chain]
    }
    set ranked [lmap entry [lsort -integer -index 0 $ranked] { lindex $entry 1 }]

    set width [[$block getCoreArea] dx]
    set stripe_height [expr {[[$block getCoreArea] dy] / $chain_count}]
    set total [llength $by_height]
    set lengths {}
    foreach chain $ranked stripe [lsort -integer $ranked] {
        set first [expr {$total * $stripe / $chain_count}]
        set last [expr {$total * ($stripe + 1) / $chain_count - 1}]
        set order [scan_snake [lrange $by_height $first $last] $width $stripe_height]

        # Join the input port, the flops and the output port
        set net [[$block findBTerm "$scan_in\[$chain\]"] getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_${chain}_[$inst getName]"]
                [$inst findITerm QN] connect $net
            }
        }
        set port [$block findBTerm "$scan_out\[$chain\]"]
        set old_net [$port getNet]
        $port disconnect
        $port connect $net
        scan_drop_ties $old_net
        lappend lengths [llength $order]
    }
    puts "Scan stitch: $chain_count chains of [join $lengths {, }] flops"
}

# Remove a net that only tie cells drive and nothing reads
proc scan_drop_ties {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}
