# Tile floorplan

source [file join flow rast_tile setup.tcl]
source [file join flow lib gates.tcl]

# Read the netlist
read_verilog $::env(STAGE_INPUT)
link_design $block
read_constraints $func_sdc
print_vt_shares synthesis

# Swap every flop for its scan twin
# The swap comes first so that the utilization is measured on the scan netlist.
scan_swap_flops $scan_enable

# Give the clock gates of synthesis the scan enable as their test enable
gate_join_test_enables $scan_enable

# Measure the cell area
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Lay out the fixed outline
set width $die_width
set height $die_height
set core [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site $kit_site
source [file join $kit_platform openRoad make_tracks.tcl]
set core_area [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin)}]
puts [format "Outline: %.2f x %.2f um, cells %.1f um2 on a core of %.1f um2 (%.1f%%)" \
    $width $height $cell_area $core_area [expr {100 * $cell_area / $core_area}]]

# Keep the planned cell area for the floorplan check
odb::dbDoubleProperty_create [ord::get_db_block] floorplan_cell_area $cell_area

# Block M6 in the middle band for the top's buses
set band_bottom [expr {$height * $band_bottom_share}]
set band_top [expr {$height * $band_top_share}]
odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $band_layer] \
    0 [ord::microns_to_dbu $band_bottom] [ord::microns_to_dbu $width] [ord::microns_to_dbu $band_top]
puts [format "Band: %s kept free from %.2f to %.2f um" $band_layer $band_bottom $band_top]

# Place taps
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

# Place pins on the west and east edges, inside the band
# No pin goes to the north or south edge; place_pins still asks for a vertical layer.
set_io_pin_constraint -pin_names $west_pins -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names $east_pins -region right:$band_bottom-$band_top
set_io_pin_constraint -pin_names [list "$scan_in*"] -group -order
set_io_pin_constraint -pin_names [list "$scan_out*"] -group -order
place_pins -hor_layers $pin_layer -ver_layers M5

# Keep the tile's own wires off the pin layer around the edge pins
# The abstract merges shapes closer than 0.48 um into one obstruction, which the top's router
# spaces as wide metal (72 nm). A tile wire one track beside a pin so became a fault on the top's
# wire to that pin (rec_data[55] in release 2.0). A short wire behind a pin is a hazard too,
# because its corners lie in the end-of-line keep-out of the pin. Within the core margin only
# the pins stay open, and each pin is reached by a via on the pin itself. The routing stage
# removes the blockage when it is done.
set pin_layer_db [[ord::get_db_tech] findLayer $pin_layer]

# Keep 4 nm more than the spacing from each pin
# The end-of-line keep-out reaches 24.25 nm beside a wire, so a blockage corner at the spacing
# alone would lie within it.
set pin_clearance [expr {[ord::dbu_to_microns [$pin_layer_db getSpacing]] + 0.004}]

set blockages 0
foreach edge {west east} {

    # Collect the edge's pin shapes on the pin layer
    set spans {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $pin_layer_db} continue
                set x1 [ord::dbu_to_microns [$box xMin]]
                set x2 [ord::dbu_to_microns [$box xMax]]
                if {($edge eq "west" && $x1 > 0.001) || ($edge eq "east" && $x2 < $width - 0.001)} continue
                lappend spans [list [expr {[ord::dbu_to_microns [$box yMin]] - $pin_clearance}] \
                    [expr {[ord::dbu_to_microns [$box yMax]] + $pin_clearance}]]
                set pin_depth [expr {$x2 - $x1}]
            }
        }
    }
    if {![llength $spans]} {
        error "no $pin_layer pins on the $edge edge"
    }

    # Block the tracks between the pins as far as the pins reach, and every track behind them
    set pins_end [expr {$pin_depth + $pin_clearance}]
    set rows [list [list $pins_end 0.0 $core_margin $height]]
    set bottom 0.0
    foreach span [lsort -real -index 0 $spans] {
        lassign $span low high
        if {$low > $bottom} {
            lappend rows [list 0.0 $bottom $pins_end $low]
        }
        set bottom [expr {max($bottom, $high)}]
    }
    lappend rows [list 0.0 $bottom $pins_end $height]

    # Mirror the rows for the east edge and space them as wires of minimum width
    # A blockage stands for no metal, so it needs no wide-metal spacing from the pins.
    foreach row $rows {
        lassign $row x1 y1 x2 y2
        if {$edge eq "east"} {
            lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        }
        set blockage [odb::dbObstruction_create [ord::get_db_block] $pin_layer_db [ord::microns_to_dbu $x1] \
            [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
        $blockage setEffectiveWidth [$pin_layer_db getWidth]
        incr blockages
    }
    puts [format "Pin access: %d %s pins, %s blocked within %.2f um of the %s edge but for the pins" \
        [llength $spans] $edge $pin_layer $core_margin $edge]
}
puts "Pin access: $blockages blockages on $pin_layer"

write_db $::env(STAGE_OUTPUT)
