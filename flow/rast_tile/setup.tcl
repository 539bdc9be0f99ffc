# Tile settings

source [file join flow lib setup.tcl]

set block rast_tile
set func_sdc constraints/rast_tile/func.sdc

# Outline
# Upright, twice as tall as wide, so the reserved third of M6 over the tile holds as many
# east-west tracks as it can. The outline is release 1.1's, whose top holds the tiles in
# channels that cannot widen; it was sized for 58% utilization, which the floorplan check
# still holds, with the core one margin inside.
set utilization 0.58
set core_margin 1.08
set die_width 52.92
set die_height 105.84

# Band of M6 left to the top, across the middle
set band_layer M6
set band_bottom_share [expr {1.0 / 3}]
set band_top_share [expr {2.0 / 3}]

# Pins on M4, which is horizontal and so reaches the west and east edges
set pin_layer M4
set west_pins {rec_valid rec_beat* rec_data* rec_start rec_end rec_null rec_bank rec_tag pix_quad* pix_active grp_done* grp_tag* core_clk rst_n scan_en scan_in*}
set east_pins {res_valid res_ready res_bank res_slot* res_data* scan_out*}

# Routing layers
set signal_layers M2-M6
set clock_layers M4-M6

# Taps every 25 um, within the kit's 30 um reach
set tap_distance 25

# Scan
set scan_chains 4
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out

# No macros in the tile
set macro_orients {}

# Bounds of the floorplan check
# Placement repair adds buffers over the planned cells; the clock tree and hold repair need
# the rest of the room.
set utilization_tolerance 0.015
set placed_utilization_limit 0.65
set scan_clocks {core_clk}
set grid_layers {M1 M2 M5 M6}
