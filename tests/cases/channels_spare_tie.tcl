# Channel stage's spare tie moved into its channel
# Fails: channels

source [file join flow haro_rast setup.tcl]
read_db $::env(CHECK_DB)
set block_db [ord::get_db_block]

# Put the tie beside its group's first inverter
set tie [$block_db findInst spare_stage_0_0_tie_lo_0]
set inverter [$block_db findInst spare_stage_0_0_inv_0]
if {$tie eq "NULL" || $inverter eq "NULL"} {
    error "the database has no spare group in the channel stage's channel"
}
lassign [$inverter getLocation] x y
$tie setPlacementStatus PLACED
$tie setLocation $x [expr {$y + [[$inverter getMaster] getHeight]}]
puts "Moved [$tie getName] into the channel beside [$inverter getName]"
write_db $::env(CASE_DB)
