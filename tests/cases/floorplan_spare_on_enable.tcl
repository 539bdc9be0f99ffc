# Spare flop on the scan enable
# Fails: scan_flops
# Levels: rast_tile haro_rast

source [file join flow $::env(BLOCK) setup.tcl]
read_db $::env(CHECK_DB)

# Move one spare flop's SE from its tie to the scan enable
set block [ord::get_db_block]
set inst [lindex [lmap inst [$block getInsts] { if {[string match spare_*_flop_* [$inst getName]]} { set inst } else continue }] 0]
if {$inst eq ""} {
    error "the database has no spare flop"
}
set net [[$inst findITerm SE] getNet]
$net setDoNotTouch 0
[$inst findITerm SE] connect [[$block findBTerm $scan_enable] getNet]
puts "Put SE of [$inst getName] on $scan_enable"
write_db $::env(CASE_DB)
