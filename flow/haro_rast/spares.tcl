# Top spare regions

# List the spare clusters over the top's own logic regions
# The regions are found from the macros: the list buffers' two SRAM columns west of the tile
# array, the result buffers' column east of it, and the core. Each region is shrunk by a margin
# on every side, which keeps the clusters clear of the SRAMs' pins, the tiles' pins and the
# channels between tiles, and clusters stand on a grid of about the pitch inside it. Returns
# the cluster list for spare_place.
proc top_spare_clusters {pitch margin} {
    global tile_master sram_master
    set block [ord::get_db_block]

    # Collect the macros' boxes in um
    set tiles {}
    set srams {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        set box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
        if {$master eq $tile_master} {
            lappend tiles $box
        } elseif {$master eq $sram_master} {
            lappend srams $box
        }
    }
    set core [$block getCoreArea]
    lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }] \
        core_x1 core_y1 core_x2 core_y2

    # Find the array and the SRAM columns
    set array_x1 [tcl::mathfunc::min {*}[lmap box $tiles { lindex $box 0 }]]
    set array_x2 [tcl::mathfunc::max {*}[lmap box $tiles { lindex $box 2 }]]
    set columns [dict create]
    foreach box $srams {
        lassign $box x1 y1 x2 y2
        set key [format %.3f $x1]
        if {[dict exists $columns $key]} {
            lassign [dict get $columns $key] - low - high
            set y1 [expr {min($y1, $low)}]
            set y2 [expr {max($y2, $high)}]
        }
        dict set columns $key [list $x1 $y1 $x2 $y2]
    }
    set west {}
    set east {}
    foreach box [lsort -real -index 0 [dict values $columns]] {
        if {[lindex $box 2] <= $array_x1} {
            lappend west $box
        } elseif {[lindex $box 0] >= $array_x2} {
            lappend east $box
        }
    }
    if {[llength $west] != 2 || [llength $east] != 1} {
        error "spares: expected two SRAM columns west of the array and one east of it"
    }
    lassign [lindex $west 0] - - list_west_x2 -
    lassign [lindex $west 1] list_east_x1 list_y1 list_east_x2 list_y2
    lassign [lindex $east 0] result_x1 result_y1 result_x2 result_y2

    # Regions by unit, from west to east
    set regions [list \
        list      [list $list_west_x2 $list_y1 $list_east_x1 $list_y2] \
        feeder    [list $list_east_x2 $list_y1 $array_x1 $list_y2] \
        apb       [list $core_x1 $core_y1 $array_x1 $list_y1] \
        collector [list $array_x2 $result_y1 $result_x1 $result_y2] \
        result    [list $array_x2 $core_y1 $core_x2 $result_y1] \
        output    [list $result_x2 $result_y1 $core_x2 $result_y2]]
    set clusters {}
    foreach {name box} $regions {
        lassign $box x1 y1 x2 y2
        set inner [list [expr {$x1 + $margin}] [expr {$y1 + $margin}] [expr {$x2 - $margin}] [expr {$y2 - $margin}]]
        puts [format "Spare region %s: x %.2f to %.2f, y %.2f to %.2f um" $name {*}[lmap index {0 2 1 3} { lindex $inner $index }]]
        lappend clusters {*}[spare_grid $name $inner $pitch]
    }
    return $clusters
}
