# Scan chain cut in the middle
# Fails: chains
# Levels: rast_tile haro_rast

source [file join flow $::env(BLOCK) setup.tcl]
read_db $::env(CHECK_DB)

# Open the scan input of one flop in the middle of the flop list
set flops [scan_flops]
set inst [lindex $flops [expr {[llength $flops] / 2}]]
[$inst findITerm SI] disconnect
puts "Opened SI of [$inst getName]"
write_db $::env(CASE_DB)
