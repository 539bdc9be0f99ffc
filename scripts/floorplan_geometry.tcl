# Top outline, columns and pins

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
puts "Geometry of $::env(CHECK_DB), $units database units per um"

# Find the tiles and the list SRAMs by query
set tile_boxes {}
set list_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[regexp {^tile\\?\[\d+\\?\]} [$inst getName]]} {
        lappend tile_boxes $corners
    } elseif {[string match u_list_buf* [$inst getName]]} {
        lappend list_boxes $corners
    }
}
if {![llength $tile_boxes] || ![llength $list_boxes]} {
    error "found [llength $tile_boxes] tiles and [llength $list_boxes] list SRAMs, so the columns are unknown"
}

# Take the array's west side and the west list column
set array_x [tcl::mathfunc::min {*}[lmap box $tile_boxes { lindex $box 0 }]]
set list_west [tcl::mathfunc::min {*}[lmap box $list_boxes { lindex $box 0 }]]
set list_east [tcl::mathfunc::max {*}[lmap box $list_boxes { if {[lindex $box 0] == $list_west} { lindex $box 2 } else continue }]]

# Write the outline, columns and placed pins in database units
set die [$block getDieArea]
set output [open $::env(GEOMETRY_OUTPUT) w]
puts $output "units $units"
puts $output "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $output "array $array_x [llength $tile_boxes]"
puts $output "list_column $list_west $list_east [llength $list_boxes]"
set pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $output "pin [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            incr pins
        }
    }
}
close $output
puts [format "Geometry: die %.3f x %.3f um, %d tiles from x %.3f um, west list column %.3f to %.3f um, %d pin shapes, written to %s" \
    [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}] [llength $tile_boxes] \
    [expr {double($array_x) / $units}] [expr {double($list_west) / $units}] [expr {double($list_east) / $units}] \
    $pins $::env(GEOMETRY_OUTPUT)]
