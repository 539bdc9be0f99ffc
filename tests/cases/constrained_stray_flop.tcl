# Unclocked flop outside the spares
# Fails: stray_flop/CLK
# Fails: constraints leave endpoints or registers untimed

source [file join flow rast_tile setup.tcl]
read_db $::env(CHECK_DB)
read_constraints $func_sdc

# Rename one spare flop, whose clock pin is tied low
set flop [lindex [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] spare_*_flop_*] 0]
if {$flop eq ""} {
    error "the database has no spare flop"
}
[[ord::get_db_block] findInst $flop] rename stray_flop
puts "Renamed $flop to stray_flop"
check_constrained
