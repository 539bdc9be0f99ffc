# Eastern tile columns moved 1.5 um east
# Fails: channels

source [file join flow haro_rast setup.tcl]
read_db $::env(CHECK_DB)
set block_db [ord::get_db_block]

# Widen the channel west of the third column
set starts [lsort -integer -unique [lmap inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} { [$inst getBBox] xMin } else continue
}]]
set third_column [lindex $starts 2]
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master || [[$inst getBBox] xMin] < $third_column} continue
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [ord::microns_to_dbu 1.5]}] $y
    puts "Moved [$inst getName] east"
}
write_db $::env(CASE_DB)
