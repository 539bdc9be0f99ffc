# Netlist copy for the equivalence check

# Read the netlist
# The copy loses the listed output ports, which become plain wires, and the instances of
# the listed cells (glob patterns), which have no pins, such as taps.
lassign $argv netlist copy ports cells
set file [open $netlist]
set text [read $file]
close $file

# Take the ports out of the module header
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> list_range]} {
    error "$netlist: no module header"
}
set names [lmap name [split [string range $text {*}$list_range] ,] { string trim $name }]
set kept [lmap name $names { if {$name in $ports} continue; set name }]
if {[llength $names] - [llength $kept] != [llength $ports]} {
    error "$netlist: the header lacks some of $ports"
}
set text [string replace $text {*}$list_range [join $kept ",\n    "]]

# Declare the ports' nets as wires
foreach port $ports {
    if {![regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port;" $text "\\1wire\\2 $port;" text]} {
        error "$netlist: $port is no output"
    }
}

# Drop the instances without pins
set dropped 0
set lines {}
foreach line [split $text "\n"] {
    set master [lindex [regexp -inline {^\s*(\S+)\s+\S+\s*\(\s*\);\s*$} $line] 1]
    set pinless 0
    foreach pattern $cells {
        if {$master ne "" && [string match $pattern $master]} {
            set pinless 1
        }
    }
    if {$pinless} {
        incr dropped
        continue
    }
    lappend lines $line
}

set file [open $copy w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "Netlist copy: $copy without the ports $ports and $dropped instances of $cells"
