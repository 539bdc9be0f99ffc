# Scheduler flop moved into a tile channel
# Fails: channels

source [file join flow haro_rast setup.tcl]
read_db $::env(CHECK_DB)
set block_db [ord::get_db_block]

# Put one of the scheduler's registers in the channel west of the second column
set tiles [lsort -integer [lmap inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} { [$inst getBBox] xMin } else continue
}]]
set second_column [lindex [lsort -integer -unique $tiles] 1]
foreach inst [$block_db getInsts] {
    if {[string match u_bin_sched* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$second_column - [ord::microns_to_dbu 5.0]}] $y
        puts "Moved [$inst getName] into a channel"
        break
    }
}
write_db $::env(CASE_DB)
