# Vt mix of a database

set block_name $::env(BLOCK)
source [file join flow $block_name setup.tcl]
read_db $::env(CHECK_DB)

# Count the flavours
set counts [print_vt_shares [file tail $::env(CHECK_DB)]]
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "vt_mix: FAIL no logic cell in $::env(CHECK_DB)"
    exit 1
}
set slvt [expr {100.0 * [dict get $counts SLVT] / $total}]
set rvt [expr {100.0 * [dict get $counts RVT] / $total}]

# Hold the shares to the standby leakage budget
# SLVT at most 32% of cells and RVT at least 35%, at every level.
puts [format "VT %s slvt_pct %.1f rvt_pct %.1f cells %d" $block_name $slvt $rvt $total]
if {$slvt > 32.0 || $rvt < 35.0} {
    puts [format "vt_mix: FAIL %s SLVT %.1f%% (at most 32) RVT %.1f%% (at least 35)" $block_name $slvt $rvt]
    exit 1
}
puts "vt_mix: PASS $block_name"
