# Hand-off views in a clean timer session

# Read the settings
# One session times one level in one mode at one corner, from the hand-off folder and the kit
# alone. CHECK_SIGNOFF is the sign-off folder whose figures the session must repeat, and
# CHECK_CELL the cell inside the level's files, haro_rast for the compact part too.
set handoff $::env(HANDOFF_DIR)
set level $::env(CHECK_LEVEL)
set cell [expr {[info exists ::env(CHECK_CELL)] ? $::env(CHECK_CELL) : $level}]
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set signoff_dir $::env(CHECK_SIGNOFF)
set views [file join $handoff $level]
set suffix [string tolower $corner]
set bound_ps 3.0
source [file join flow lib kit.tcl]

proc fail {reason message} {
    global level mode corner
    puts "check_handoff: FAIL $reason $level $mode $corner: $message"
    exit 1
}

# Run a command and keep what it prints
# The timer's own wrapper swallows errors, so the printed text goes to ::printed and an error
# is passed on.
proc printing {command} {
    sta::redirect_string_begin
    set status [catch { uplevel #0 $command } message]
    set ::printed [sta::redirect_string_end]
    if {$status} {
        error $message
    }
}

# Stop on a missing view
set netlist [file join $views $level.v]
set spef [file join $views ${level}_$suffix.spef]
set sdc [file join $views ${level}_$mode.sdc]
set own_liberty [file join $views ${level}_$suffix.lib]
set lef [file join $views $level.lef]
set gds [file join $views $level.gds]
set report [file join $signoff_dir report.json]
foreach view [list $netlist $spef $sdc $own_liberty $lef $gds $report] {
    if {![file isfile $view] || ![file readable $view] || [file size $view] == 0} {
        fail view "missing or empty $view"
    }
}

# Find the macros' views
# A top reads the tile's view from the hand-off and each SRAM master that its netlist places
# (fakeram*) from the kit.
set macro_liberty {}
set sram_liberty {}
if {$level ne "rast_tile"} {
    set macro_liberty [file join $handoff rast_tile rast_tile_$suffix.lib]
    set file [open $netlist]
    set masters [lsort -unique [lmap {match master} [regexp -all -inline -line {^\s*(fakeram\w*)\s} [read $file]] { set master }]]
    close $file
    if {![llength $masters]} {
        fail view "$netlist places no SRAM (fakeram*)"
    }
    set sram_liberty [lmap master $masters { file join $kit_lib_dir $master.lib }]
}
foreach view [concat $macro_liberty $sram_liberty] {
    if {![file isfile $view] || ![file readable $view] || [file size $view] == 0} {
        fail view "missing or empty $view"
    }
}
puts "check_handoff: $level $mode at $corner from $views"

# Give a copy of a kit Liberty file with its clock gates mended
# With scan_en held at 1 the timer passes no rising edge through the kit's clock gates: the
# condition on their falling arc, true in that state, also switches off their unconditioned
# rising arc. The copy drops that condition, so the gated registers keep their clock in shift.
proc mended {lib} {
    global kit_copy
    set copy [file join $kit_copy [file tail $lib]]
    if {[file exists $copy] && [file mtime $copy] >= [file mtime $lib]} {
        return $copy
    }
    set file [open $lib]
    set lines [split [read $file] "\n"]
    close $file
    set kept {}
    set falling 0
    set dropped 0
    foreach line $lines {
        if {$falling && [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
            incr dropped
            set falling 0
            continue
        }
        set falling [expr {[string trim $line] eq "timing_type : combinational_fall;"}]
        lappend kept $line
    }
    file mkdir $kit_copy
    set file [open $copy.part w]
    puts -nonewline $file [join $kept "\n"]
    close $file
    file rename -force $copy.part $copy
    puts "check_handoff: [file tail $lib] copied with $dropped clock-gate conditions dropped"
    return $copy
}

# Read the kit's cells, the SRAM and the tile
# The SRAM has a typical view only; the top's constraints derate it for every corner.
set kit_copy $::env(CHECK_KIT_COPY)
if {[catch {
    foreach lib [kit_liberty $corner {RVT LVT SLVT}] {
        if {[string match *_SEQ_* [file tail $lib]]} {
            set lib [mended $lib]
        }
        read_liberty $lib
    }
    foreach lib $sram_liberty {
        read_liberty $lib
    }
    if {$macro_liberty ne ""} {
        read_liberty $macro_liberty
    }
} message]} {
    fail view "unreadable Liberty: $message"
}

# Link the netlist
# Only the kit's fill, decap and tap cells, which have no timing view and no signal pin, may
# stay black boxes.
if {[catch { read_verilog $netlist } message]} {
    fail view "unreadable netlist: $message"
}
if {[catch { printing [list link_design $cell] } message]} {
    fail view "$netlist does not link: $message"
}
foreach line [split $printed "\n"] {
    if {![regexp {module (\S+) not found} $line -> module]} continue
    if {![regexp {^(DECAP|FILLER|TAPCELL)} $module]} {
        fail view "$module has no timing view"
    }
}

# Stop at constraints that read another file
# Every value of a hand-off SDC is resolved, so it sources nothing and calls no procedure of
# the project or of sign-off.
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*(source|read_sdc|include)\s.*|.*(at_mean_arrival|mean_clock_arrival).*} $text line]} {
    fail view "$sdc reads another file: [string trim $line]"
}

# Read the constraints and stop at a name that matches nothing
if {[catch { printing [list read_sdc $sdc] } message]} {
    fail view "unreadable $sdc: $message"
}
if {[regexp -line {^Warning.*} $printed line]} {
    fail view "$sdc: $line"
}
if {![llength [all_clocks]]} {
    fail view "$sdc defines no clock"
}

# Annotate the parasitics
# A driver without a load has no net in the extraction, so only loaded nets must be annotated.
if {[catch { read_spef $spef } message]} {
    fail view "unreadable $spef: $message"
}
printing {report_parasitic_annotation -report_unannotated}
set bare 0
set listed 0
foreach line [split $printed "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    incr listed
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr bare
    }
}
if {$bare} {
    fail view "$bare loaded nets have no parasitics in $spef"
}
puts "check_handoff: parasitics on every loaded net ($listed drivers without a load)"

# Read the level's own abstract views
# Every port of the netlist must be a pin of both.
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
if {[catch { read_liberty $own_liberty } message]} {
    fail view "unreadable $own_liberty: $message"
}
set view_cell [get_lib_cells -quiet ${level}_$suffix/$cell]
if {$view_cell eq ""} {
    fail view "$own_liberty has no cell $cell in library ${level}_$suffix"
}
set liberty_pins [lsort [lmap pin [get_lib_pins -quiet ${level}_$suffix/$cell/*] { get_full_name $pin }]]
set file [open $lef]
set lef_text [read $file]
close $file
if {![regexp -line "^\\s*MACRO\\s+$cell\\s*\$" $lef_text]} {
    fail view "$lef has no macro $cell"
}
set lef_pins [lsort -unique [lmap {match pin} [regexp -all -inline -line {^\s*PIN\s+(\S+)} $lef_text] { set pin }]]
foreach {name pins} [list $own_liberty $liberty_pins $lef $lef_pins] {
    set missing [lmap port $ports { if {$port in $pins} continue; set port }]
    if {[llength $missing]} {
        fail view "$name lacks [llength $missing] ports, such as [lindex $missing 0]"
    }
}

# Time the level
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3

# Read sign-off's figures
package require json
set file [open $report]
if {[catch { set figures [dict get [json::json2dict [read $file]] figures] } message]} {
    fail error "unreadable $report: $message"
}
close $file

# Compare with sign-off
set faults {}
foreach {check measured} [list setup $setup hold $hold] {
    set key ${check}_slack_${mode}_${corner}_ns
    if {![dict exists $figures $key]} {
        fail error "$report has no figure $key"
    }
    set reference [expr {[dict get $figures $key] * 1000.0}]
    set apart [expr {abs($measured - $reference)}]
    set verdict [expr {$apart <= $bound_ps ? "same" : "DIFFERENT"}]
    puts [format "check_handoff: %s %s %s %s WNS %.2f ps, sign-off %.2f ps, %.2f ps apart: %s" \
        $level $mode $corner $check $measured $reference $apart $verdict]
    if {$apart > $bound_ps} {
        lappend faults $check
    }
}
if {[llength $faults]} {
    fail figure "[join $faults { and }] WNS more than $bound_ps ps from sign-off's"
}
puts "check_handoff: PASS $level $mode $corner"
