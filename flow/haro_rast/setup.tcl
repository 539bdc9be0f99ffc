# Top settings

source [file join flow lib setup.tcl]
source [file join flow haro_rast channels.tcl]
source [file join flow haro_rast reports.tcl]

set block haro_rast
set func_sdc constraints/haro_rast/func.sdc
set shift_sdc constraints/haro_rast/shift.sdc

# Read the macro views
# The SRAMs have a typical view only, which stands for both corners and carries the SDC's
# wider derate. The tile's LEF and its views of each corner come from the tile's abstract step.
# The shared stages find the SRAMs among every master in sram_masters.
set sram_master fakeram_256x128
set sram_masters [list $sram_master]
set tile_master rast_tile
set tile_view_dir [file join build rast_tile abstract]
read_lef [file join $kit_lef_dir $sram_master.lef]
read_lef [file join $tile_view_dir $tile_master.lef]
foreach {corner process} {slow ss fast ff} {
    read_liberty -corner $corner [file join $kit_lib_dir $sram_master.lib]
    read_liberty -corner $corner [file join $tile_view_dir ${tile_master}_${process}_layout.lib]
}

# Tile array, 4 columns by 2 rows, all R0
set tile_columns 4
set tile_rows 2
set tile_channel 10.0

# Regions around the array
# A macro is flush with the core edge or at least 14 um from it and from the SRAMs, because
# shorter row pieces beside a macro get no tap. The tile channels are narrower; their row
# pieces are tapped by their end cells, which are tap cells on this kit.
set macro_gap 14.0
set list_channel 18.0
set collector_channel 16.0
set output_strip 14.0
set south_strip 14.0
set core_margin 1.08

# Macro orientations
# The SRAMs' pins lie on their west edge in R0; MY turns them east.
set macro_orients {R0 MY}

# Pins
# The west and east buses cross macros, so their pins are on M6 above the SRAMs' blockage.
# The handshake, APB, clock, reset and scan pins follow release 1.1's table (floorplan.tcl).
set bus_pin_layer M6

# Routing layers
# M8 and M9 carry only the supply. The tiles' buses keep to M6 and M7 over the array.
set signal_layers M2-M7
set clock_layers M4-M7
set bus_layers M6-M7

# Give the tiles' buses their routing layers
# The broadcast, the group status and the results cross the tiles in the band of M6 that each
# tile leaves open, and M7 above it, so their estimates and repairs take those layers until the
# routes are known. Nets behind new repeaters take the range over.
proc route_tile_buses {} {
    global tile_master bus_layers
    set tile_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $tile_master} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [regexp {^(rec|pix|grp|res)_} [[$iterm getMTerm] getName]]} {
                dict set tile_nets [$net getName] 1
            }
        }
    }
    set_net_routing -layers $bus_layers [get_nets [dict keys $tile_nets]]
    puts "Tile buses: [dict size $tile_nets] nets on $bus_layers"
}

# Estimate signal wires on M6 and M7
# Most of the top's wire runs between regions and over the array, where it is routed high;
# the kit's fitted average, made for blocks, buffers those nets many times over.
set_wire_rc -signal -layers {M6 M7}

# Taps every 25 um, within the kit's 30 um reach
set tap_distance 25

# Placement density, well above the top's own use of its free area
set placement_density 0.35

# Scan: 17 chains, the last on apb_clk
set scan_chains 17
set apb_chain 16
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out

# Tile clock trim after routing
# One round of sizing and routing again, with every buffer size offered to a tile's feed.
set trim_rounds 1
set trim_feed_bar {}

# Units whose spare group stands in the tile channel nearest their cells
set spare_channel_units {}
