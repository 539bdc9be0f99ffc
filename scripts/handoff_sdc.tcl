# Hand-off constraints with resolved values

source [file join flow lib kit.tcl]
source [file join flow lib checks.tcl]

# Read the settings
# HANDOFF_SIGNOFF is the sign-off folder whose extraction the layout was timed with.
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set signoff_dir $::env(HANDOFF_SIGNOFF)
set output $::env(HANDOFF_SDC)
set layout [expr {[info exists ::env(HANDOFF_LAYOUT)] ? $::env(HANDOFF_LAYOUT) : "build/$level/final"}]
set layout_db $layout.odb
set layout_def $layout.def
set mode_sdc constraints/$level/$mode.sdc
set corners {SS TT FF}
set tile_views build/rast_tile/abstract
set top [expr {$level ne "rast_tile"}]

proc fail {message} {
    puts "handoff_sdc: FAIL $message"
    exit 1
}

# Stop on a missing input
set inputs [list $layout_db $layout_def $mode_sdc [file join $signoff_dir report.json]]
foreach corner $corners {
    lappend inputs [file join $signoff_dir parasitics $corner.spef]
    if {$top} {
        lappend inputs [file join $tile_views rast_tile_[string tolower $corner].lib]
    }
}
foreach input $inputs {
    if {![file readable $input]} {
        fail "missing $input"
    }
}

# Stop where the sign-off run timed another layout
# The run records a hash of each input, and its parasitics fit only the layout and views it read.
set report [open [file join $signoff_dir report.json]]
set timed [read $report]
close $report
set compared [list $layout_def]
if {$top} {
    lappend compared {*}[lmap corner $corners { file join $tile_views rast_tile_[string tolower $corner].lib }]
}
foreach file $compared {
    set at [string first "\"$file\": \"" $timed]
    if {$at < 0} {
        fail "$signoff_dir did not time $file"
    }
    set hash [lindex [split [string range $timed $at end] "\""] 3]
    if {[lindex [exec sha256sum $file] 0] ne $hash} {
        fail "$signoff_dir timed another $file: run the sign-off again"
    }
}

# Find the SRAM masters that the layout places (fakeram*)
set srams {}
set file [open $layout_def]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*-\s+\S+\s+(fakeram\w*)\s} $line -> master] && $master ni $srams} {
        lappend srams $master
    }
    if {[string match "END COMPONENTS*" $line]} break
}
close $file
if {$top && ![llength $srams]} {
    fail "$layout_def places no SRAM (fakeram*)"
}

# Read every corner's cells and macros
# The SRAMs have a typical view only, which serves every corner.
puts "handoff_sdc: $level $mode from $mode_sdc"
define_corners {*}$corners
foreach corner $corners {
    foreach lib [kit_liberty $corner {RVT LVT SLVT}] {
        read_liberty -corner $corner $lib
    }
    foreach master [lsort $srams] {
        read_liberty -corner $corner [file join $kit_lib_dir $master.lib]
    }
    if {$top} {
        read_liberty -corner $corner [file join $tile_views rast_tile_[string tolower $corner].lib]
    }
}
read_db $layout_db

# Annotate sign-off's parasitics
foreach corner $corners {
    read_spef -corner $corner [file join $signoff_dir parasitics $corner.spef]
}

# Read the constraints as after the clock tree
# The port delays then take the register nearest the mean clock arrival at every corner.
set ::clock_tree_built 1
read_constraints $mode_sdc

# Give a clock pin's arrival at one corner, midway between early and late
proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "no rising clock arrival at [get_full_name $pin] at $corner"
    }
    expr {($early + $late) / 2}
}

# Write the constraints as the timer holds them
set written [file join [file dirname $output] [file tail $output].written]
file mkdir [file dirname $output]
write_sdc -digits 6 $written
set file [open $written]
set body [read $file]
close $file
file delete $written

# Drop the writer's header, repeated lines and the libraries named in driving cells
# A driving cell's library is the slow corner's, which a session of another corner does not
# hold, so the cell is left to be found by name. A derate on a library cell is written once for
# each corner's library, though all name the same cell.
regsub -all { -library \S+} $body {} body
set kept {}
set seen {}
set command {}
foreach line [split $body "\n"] {
    if {[regexp {^# (generated-by|libraries):} $line]} continue
    lappend command $line
    if {[string index $line end] eq "\\"} continue
    set text [join $command "\n"]
    set command {}
    if {[string match set_* $text] && [dict exists $seen $text]} continue
    if {[regexp {^set_(input|output)_delay } $text] && ![dict exists $seen budgets]} {
        lappend kept "# Port budgets, each counted from its clock's reference pin named above"
        dict set seen budgets 1
    }
    dict set seen $text 1
    lappend kept $text
}
set body [join $kept "\n"]

# Find the reference pin of each clock's port delays
set references {}
foreach {match clock pin} [regexp -all -inline {_delay [^\n]*-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $body] {
    dict set references $clock $pin 1
}

# Describe each clock's reference with the mean arrival
set notes {}
foreach clock [lsort [dict keys $references]] {
    set means [lmap corner $corners { format "%.1f ps at %s" [mean_clock_arrival $clock $corner] $corner }]
    lappend notes "#   $clock: mean arrival at the registers [join $means {, }]."
    foreach pin [lsort [dict keys [dict get $references $clock]]] {
        set arrivals [lmap corner $corners { format "%.1f" [pin_arrival [get_pins $pin] $corner] }]
        lappend notes "#     Reference pin $pin, where $clock arrives at [join $arrivals { / }] ps (SS / TT / FF)."
    }
}
if {![llength $notes]} {
    lappend notes "#   None: every port delay counts from its clock's edge."
}

# Name the checkout's commit
set commit unknown
catch { set commit [exec git describe --always --dirty] }

# Write the header and the constraints
set file [open $output w]
puts $file "# [string map {rast_tile Tile haro_rast_c {Compact top} haro_rast Top} $level] hand-off constraints, $mode mode"
puts $file "#"
puts $file "# Written by scripts/handoff_sdc.tcl (make handoff) at commit $commit from $mode_sdc, read on"
puts $file "# $layout_db after the clock tree with the parasitics of $signoff_dir."
puts $file "# Every value is resolved, so the file needs no other file and is read as it stands."
puts $file "#"
puts $file "# Each port delay is the budget outside the macro, counted from the arrival of its clock at a"
puts $file "# reference pin. The project's constraints take, for each clock, the register whose arrival is"
puts $file "# nearest the mean arrival at the registers at every corner (macros and clock gates left out):"
foreach note $notes {
    puts $file $note
}
puts $file "# Times are in ps and capacitances in fF."
puts $file "set_units -time ps -capacitance fF"
puts -nonewline $file $body
close $file
puts "handoff_sdc: wrote $output with [dict size $references] reference clocks"
