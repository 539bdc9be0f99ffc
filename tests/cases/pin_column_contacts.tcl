# Pin column contacts case

source [file join flow haro_rast setup.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Pick a tile pin and the top net on it
set tile [$block findInst {tile[0].u_tile}]
set iterm [$tile findITerm {res_data[32]}]
set net [$iterm getNet]
set other [$tile findITerm {res_data[0]}]
if {$net eq "NULL" || [$other getNet] eq "NULL"} {
    error "tile\[0\] has no nets on res_data\[32\] and res_data\[0\]"
}
set box [$iterm getBBox]
set x1 [ord::dbu_to_microns [$box xMin]]
set x2 [ord::dbu_to_microns [$box xMax]]
set y2 [ord::dbu_to_microns [$box yMax]]

# Write a report of three faults, of which only the first is a pin column contact
# The second lies on another pin's column than its net's, and the third is between two top nets.
set report [file join $::env(CASE_DIR) pin_column_contacts.rpt]
set out [open $report w]
foreach {sources top} [list \
        "net:[$net getName] inst:tile\\\[0\\\].u_tile" $y2 \
        "net:[[$other getNet] getName] inst:tile\\\[0\\\].u_tile" $y2 \
        "net:[$net getName] net:[[$other getNet] getName]" $y2] {
    puts $out "violation type: Metal Spacing"
    puts $out "\tsrcs: $sources"
    puts $out [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer M4" $x1 $top $x2 [expr {$top + 0.024}]]
}
close $out

# Count them
set counted [count_pin_column_contacts $report]
puts "Pin column contacts counted: $counted of 3 faults"
if {$counted != 1} {
    puts "FAIL pin column contacts: $counted counted, 1 expected"
    exit 1
}
puts "PASS pin column contacts"
