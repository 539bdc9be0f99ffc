# Pin moved out of the band
# Fails: pins
# Levels: rast_tile

source [file join flow $::env(BLOCK) setup.tcl]
read_db $::env(CHECK_DB)

# Move the valid pin of the broadcast to the bottom corner of the west edge
set bterm [[ord::get_db_block] findBTerm rec_valid]
foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set width [$box dx]
        set height [$box dy]
    }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer 0 2000 $width [expr {2000 + $height}]
$bpin setPlacementStatus PLACED
write_db $::env(CASE_DB)
