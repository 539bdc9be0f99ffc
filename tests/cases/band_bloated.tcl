# Tile abstract with occupied layers blocked whole
# Fails: band

source [file join flow lib kit.tcl]
read_lef $kit_tech_lef
foreach lef [kit_cell_lefs {RVT LVT SLVT}] {
    read_lef $lef
}
read_db $::env(CHECK_DB)

# Write the abstract as a stock flow would, every used layer blocked over the tile
write_abstract_lef -bloat_occupied_layers $::env(CASE_LEF)
puts "Wrote a bloated abstract to $::env(CASE_LEF)"
