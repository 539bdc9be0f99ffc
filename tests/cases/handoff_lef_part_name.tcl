# Top hand-off whose LEF names the cell after the compact part
# Fails: view
# Session: haro_rast func TT

# Replace the link by a copy with the macro renamed
set lef [file join $::env(CASE_COPY) haro_rast haro_rast.lef]
set file [open $lef]
set text [read $file]
close $file
set renamed [regsub -all -line {^(\s*(MACRO|END)\s+)haro_rast\s*$} $text {\1haro_rast_c}]
if {$renamed eq $text} {
    error "no MACRO haro_rast in $lef"
}
file delete $lef
set file [open $lef w]
puts -nonewline $file $renamed
close $file
puts "Renamed the macro of $lef to haro_rast_c"
