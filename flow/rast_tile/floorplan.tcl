# Tile floorplan

source [file join flow rast_tile setup.tcl]

# Read the netlist
read_verilog $::env(STAGE_INPUT)
link_design $block
read_constraints $func_sdc
print_vt_shares synthesis

# Swap every flop for its scan twin
# The swap comes first so that the utilization is measured on the scan netlist.
scan_swap_flops $scan_enable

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

write_db $::env(STAGE_OUTPUT)
