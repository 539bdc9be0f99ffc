# Spare cells for metal-only fixes

# Cells of one cluster, all RVT
# Each entry gives the kind, which names the instances, the cell and the count.
# The kit has no multiplexer cell, and synthesis builds the design's muxes from AO22 with an
# inverter on the select, so the cluster's mux is an AO22x1. Both flops are the design's SDFHx1.
set spare_cluster {
    tie_lo  TIELOx1 2
    tie_hi  TIEHIx1 1
    inv     INVx1   2
    inv_x4  INVx4   1
    buf     BUFx2   1
    buf_x4  BUFx4   1
    nand2   NAND2x1 2
    nor2    NOR2x1  2
    aoi21   AOI21x1 1
    oai21   OAI21x1 1
    aoi22   AOI22x1 1
    oai22   OAI22x1 1
    xor2    XOR2x2  1
    mux     AO22x1  1
    flop    SDFHx1  2
}
set spare_vt_suffix _ASAP7_75t_R

# Collect the row pieces and what already stands fixed on them
# Rows are keyed by their origin's height in database units. Taps, end cells, macros, earlier
# spares and every placement blockage count as taken; cells that global placement has placed
# are moved away later by the legalizer.
proc spare_site_map {} {
    global spare_rows spare_taken
    set block [ord::get_db_block]
    set spare_rows [dict create]
    set spare_taken [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [$row getSite]
        dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$site getWidth] [$row getOrient] [$box yMax]]
    }
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    # Rows stand on one pitch, so each box is entered only in the rows that it covers
    set heights [lsort -integer [dict keys $spare_rows]]
    set first_row [lindex $heights 0]
    set row_height [expr {[lindex [dict get $spare_rows $first_row] 0 4] - $first_row}]
    foreach y $heights {
        dict set spare_taken $y {}
    }
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set from [expr {max(0, ($y1 - $first_row) / $row_height)}]
        set to [expr {($y2 - $first_row - 1) / $row_height}]
        for {set index $from} {$index <= $to} {incr index} {
            set y [expr {$first_row + $index * $row_height}]
            if {[dict exists $spare_taken $y]} {
                dict lappend spare_taken $y [list $x1 $x2]
            }
        }
    }
}

# Find the free place for a cell of some width nearest to a point, in database units
# Returns {x y orient}, or an empty list where no row within reach has room.
proc spare_find_site {width anchor_x anchor_y reach} {
    global spare_rows spare_taken
    set best {}
    set best_cost inf
    dict for {y pieces} $spare_rows {
        set row_centre [expr {($y + [lindex $pieces 0 4]) / 2}]
        set dy [expr {abs($row_centre - $anchor_y)}]
        if {$dy > $reach || $dy >= $best_cost} continue
        set taken [lsort -integer -index 0 [dict get $spare_taken $y]]
        foreach piece $pieces {
            lassign $piece row_x1 row_x2 site_width orient
            set start $row_x1
            foreach span [concat $taken [list [list $row_x2 $row_x2]]] {
                lassign $span taken_x1 taken_x2
                set end [expr {min($taken_x1, $row_x2)}]
                if {$end - $start >= $width} {
                    set sites [expr {round(double($anchor_x - $width / 2 - $row_x1) / $site_width)}]
                    set x [expr {$row_x1 + $sites * $site_width}]
                    set first [expr {$row_x1 + int(ceil(double($start - $row_x1) / $site_width)) * $site_width}]
                    set last [expr {$row_x1 + int(floor(double($end - $width - $row_x1) / $site_width)) * $site_width}]
                    set x [expr {max($first, min($last, $x))}]
                    if {$x >= $first && $x <= $last} {
                        set cost [expr {abs($x + $width / 2 - $anchor_x) + $dy}]
                        if {$cost < $best_cost} {
                            set best_cost $cost
                            set best [list $x $y $orient]
                        }
                    }
                }
                set start [expr {max($start, $taken_x2)}]
                if {$start >= $row_x2} break
            }
        }
    }
    return $best
}

# Place one cluster around a point in um
# Every input is tied to one of the cluster's low ties, in turn, and the outputs stay open.
# The cells are fixed, so that later placement works around them, and all but the flops are
# dont_touch. A dont_touch flop would stop the clock tree builder, and no step resizes a flop.
# A cluster may have a mix of its own, given as spare_cluster is, and its ties may stand
# around a point of their own, {x y} in um, where the cluster's place allows no tie cell.
proc spare_place_cluster {name x y {mix {}} {tie_point {}}} {
    global spare_cluster spare_vt_suffix spare_taken
    set block [ord::get_db_block]
    set db [ord::get_db]
    if {![llength $mix]} {
        set mix $spare_cluster
    }
    if {![llength $tie_point]} {
        set tie_point [list $x $y]
    }
    set reach [ord::microns_to_dbu 8.0]
    set placed {}
    foreach {kind cell count} $mix {
        set master [$db findMaster $cell$spare_vt_suffix]
        if {$master eq "NULL"} {
            error "spare cell $cell$spare_vt_suffix is not in the libraries"
        }
        set point [expr {$kind eq "tie_lo" ? $tie_point : [list $x $y]}]
        set anchor_x [ord::microns_to_dbu [lindex $point 0]]
        set anchor_y [ord::microns_to_dbu [lindex $point 1]]
        for {set index 0} {$index < $count} {incr index} {
            set site [spare_find_site [$master getWidth] $anchor_x $anchor_y $reach]
            if {![llength $site]} {
                error [format "spare cluster %s at (%.2f, %.2f) um finds no room for %s" $name $x $y $cell]
            }
            lassign $site site_x site_y orient
            set inst [odb::dbInst_create $block $master "spare_${name}_${kind}_$index"]
            $inst setOrient $orient
            $inst setLocation $site_x $site_y
            $inst setPlacementStatus FIRM
            dict lappend spare_taken $site_y [list $site_x [expr {$site_x + [$master getWidth]}]]
            lappend placed $kind $inst
        }
    }

    # Tie the inputs
    set ties {}
    foreach {kind inst} $placed {
        if {$kind ne "tie_lo"} continue
        set net [odb::dbNet_create $block "[$inst getName]_net"]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        lappend ties $net
    }
    set turn 0
    foreach {kind inst} $placed {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            $iterm connect [lindex $ties [expr {$turn % [llength $ties]}]]
            incr turn
        }
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $ties {
        $net setDoNotTouch 1
    }
    return [expr {[llength $placed] / 2}]
}

# Place clusters at a list of points
# Each entry is {name x y}, in um, and may go on with a mix and a tie point of its own.
proc spare_place {clusters} {
    spare_site_map
    set cells 0
    foreach cluster $clusters {
        lassign $cluster name x y mix tie_point
        incr cells [spare_place_cluster $name $x $y $mix $tie_point]
        puts [format "Spare cluster %s at (%.2f, %.2f) um" $name $x $y]
    }
    puts "Spares: [llength $clusters] clusters, $cells cells"
}

# Spread clusters on a grid over a box, in um
# The box is cut into columns and rows of about the pitch, at least one each, and a cluster
# stands at the centre of every cell of the grid. Returns the cluster list for spare_place.
proc spare_grid {label box pitch} {
    lassign $box x1 y1 x2 y2
    set columns [expr {max(1, round(($x2 - $x1) / $pitch))}]
    set rows [expr {max(1, round(($y2 - $y1) / $pitch))}]
    set clusters {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / $columns}]
            set y [expr {$y1 + ($row + 0.5) * ($y2 - $y1) / $rows}]
            lappend clusters [list "${label}_${column}_$row" $x $y]
        }
    }
    return $clusters
}
