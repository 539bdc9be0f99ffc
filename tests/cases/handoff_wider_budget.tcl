# Tile hand-off whose shift constraints give res_ready 10 ns more outside
# Fails: figure
# Session: rast_tile shift FF

# Replace the link by a copy with the wider input delay
# 10 ns more than the budget is more than the shift mode's setup slack at the fast corner, so the
# path from res_ready becomes the worst one whatever the budget is.
set sdc [file join $::env(CASE_COPY) rast_tile rast_tile_shift.sdc]
set file [open $sdc]
set text [read $file]
close $file
set pattern {^set_input_delay ([0-9.]+) (.*-max .*\[get_ports \{res_ready\}\])$}
set lines [regexp -all -inline -line $pattern $text]
if {[llength $lines] != 3} {
    error "found [expr {[llength $lines] / 3}] maximum input delays on res_ready in $sdc"
}
set wider [format %.6f [expr {[lindex $lines 1] + 10000.0}]]
regsub -line $pattern $text "set_input_delay $wider \\2" text
file delete $sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
puts "Widened the input delay of res_ready to $wider ps in $sdc"
