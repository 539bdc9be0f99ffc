# Tile hand-off whose shift constraints give res_ready 50 ps more outside
# Fails: figure
# Session: rast_tile shift FF

# Replace the link by a copy with the wider input delay
# res_ready starts the worst setup path of the shift mode at the fast corner.
set sdc [file join $::env(CASE_COPY) rast_tile rast_tile_shift.sdc]
set file [open $sdc]
set text [read $file]
close $file
set count [regsub -all -line {^set_input_delay 550\.0+ (.*-max .*\[get_ports \{res_ready\}\])$} $text {set_input_delay 600.000000 \1} text]
if {$count != 1} {
    error "found $count maximum input delays of 550 ps on res_ready in $sdc"
}
file delete $sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
puts "Widened the input delay of res_ready to 600 ps in $sdc"
