# Clock tree slew check

# Stop with a reason
proc fail {reason} {
    puts "clock_slew: FAIL $reason"
    exit 1
}

# Read the settings
# CLOCK_SLEW_LEVEL is rast_tile, haro_rast or haro_rast_c, and CLOCK_SLEW_DESIGN its module, which
# is haro_rast for both tops. CLOCK_SLEW_MODE is func or shift, CLOCK_SLEW_CORNER SS, TT or FF. A
# top also needs the tile's timing view of the corner in CLOCK_SLEW_TILE_LIB.
foreach name {LEVEL DESIGN MODE CORNER NETLIST SDC SPEF REPORT_DIR} {
    if {![info exists ::env(CLOCK_SLEW_$name)] || $::env(CLOCK_SLEW_$name) eq ""} {
        fail "CLOCK_SLEW_$name is not set"
    }
}
set level $::env(CLOCK_SLEW_LEVEL)
set design $::env(CLOCK_SLEW_DESIGN)
set mode $::env(CLOCK_SLEW_MODE)
set corner $::env(CLOCK_SLEW_CORNER)
set netlist $::env(CLOCK_SLEW_NETLIST)
set sdc $::env(CLOCK_SLEW_SDC)
set spef $::env(CLOCK_SLEW_SPEF)
set report_dir $::env(CLOCK_SLEW_REPORT_DIR)
set run "$level $mode $corner"
if {$corner ni {SS TT FF}} {
    fail "$run: unknown corner $corner"
}
source [file join flow lib kit.tcl]
source [file join scripts spef_match.tcl]
source [file join scripts sram_views.tcl]

# List the inputs
set inputs [list $netlist $sdc $spef]
set libs [kit_liberty $corner {RVT LVT SLVT}]
set tile_libs {}
if {$design eq "haro_rast"} {
    if {![info exists ::env(CLOCK_SLEW_TILE_LIB)]} {
        fail "$run: CLOCK_SLEW_TILE_LIB is not set"
    }
    set tile_libs [list $::env(CLOCK_SLEW_TILE_LIB)]
}
foreach input [concat $inputs $libs $tile_libs] {
    if {![file isfile $input]} {
        fail "$run: missing input $input"
    }
}

# Add the SRAMs that the netlist places
if {[catch {sram_views $netlist lib} sram_libs]} {
    fail "$run: $sram_libs"
}
set libs [concat $libs $sram_libs $tile_libs]
if {[llength $sram_libs]} {
    puts "clock_slew: SRAM views [join [lmap lib $sram_libs { file rootname [file tail $lib] }] {, }]"
}

# Read the cells, macros and netlist
puts "clock_slew: $run from $netlist, $sdc and $spef"
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design

# Refuse parasitics that do not belong to the netlist
# A checkout or a copy lays files anew with new dates, so the SPEF is compared by content.
set count [require_spef_match $spef $design "" $netlist]
puts "clock_slew: $spef matches $netlist, $count nets"
read_spef $spef

# Read the constraints as after the clock tree
# set_max_transition is wrapped while the SDC runs, so that each clock's clock-path limit is
# taken exactly as the timer was given it, sourced files and variables included.
set clock_limits {}
rename set_max_transition kept_set_max_transition
proc set_max_transition {args} {
    global clock_limits
    set values [lsearch -all -inline -not -glob $args -*]
    if {"-clock_path" in $args && [llength $values] == 2} {
        lassign $values slew objects
        set edges {rise fall}
        if {"-rise" in $args && "-fall" ni $args} {
            set edges rise
        } elseif {"-fall" in $args && "-rise" ni $args} {
            set edges fall
        }
        foreach object $objects {
            if {[sta::is_object $object] && [sta::object_type $object] eq "Clock"} {
                set clock [get_name $object]
            } else {
                set clock [get_name [get_clocks $object]]
            }
            foreach edge $edges {
                dict set clock_limits $clock $edge $slew
            }
        }
    }
    kept_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $sdc
rename set_max_transition {}
rename kept_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

# Convert the timer's units to ps
set to_ps [expr {[sta::unit_scale time] / 1e-12}]

# Collect the pins of every clock network
# The walk from each clock's sources crosses every cell arc, whatever the constraints disable, and
# stops at register and macro clock pins. The nets on which the timer carries the clock are added,
# so that a pin missed by either way is still read.
set pin_clocks {}
set clock_nets {}
set clock_count 0
foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} {
        continue
    }
    incr clock_count
    set clock_name [get_name $clock]
    if {![dict exists $clock_limits $clock_name rise] || ![dict exists $clock_limits $clock_name fall]} {
        fail "$run: $sdc sets no set_max_transition -clock_path on $clock_name"
    }
    set pins [get_fanout -from [get_property $clock sources] -trace_arcs all]
    set nets [sta::find_clk_nets $clock]
    if {[llength $nets] == 0} {
        fail "$run: no net carries $clock_name"
    }
    foreach net [concat $nets [get_nets -quiet -of_objects $pins]] {
        dict set clock_nets [get_full_name $net] $net
        lappend pins {*}[get_pins -of_objects $net] {*}[get_ports -quiet -of_objects $net]
    }
    foreach pin $pins {
        dict lappend pin_clocks [get_full_name $pin] $clock_name
    }

    # Check that every register clock pin was reached
    set register_pins [all_registers -clock $clock -clock_pins]
    if {[llength $register_pins] == 0} {
        fail "$run: $clock_name clocks no register"
    }
    foreach pin $register_pins {
        if {![dict exists $pin_clocks [get_full_name $pin]]} {
            fail "$run: register clock pin [get_full_name $pin] of $clock_name is outside the pins found"
        }
    }
}
if {$clock_count == 0 || [dict size $pin_clocks] == 0} {
    fail "$run: no clock pin found"
}

# Check that the parasitics cover the clock nets
# Nothing estimates wires here, so a net that the SPEF missed has no wire capacitance.
set unannotated {}
set unloaded {}
dict for {name net} $clock_nets {
    set pins [llength [get_pins -of_objects $net]]
    incr pins [llength [get_ports -quiet -of_objects $net]]
    if {$pins < 2} {
        lappend unloaded $name
    } elseif {[get_property $net wire_capacitance] <= 0.0} {
        lappend unannotated $name
    }
}
if {[llength $unannotated] > 0} {
    fail "$run: $spef leaves [llength $unannotated] of [dict size $clock_nets] clock nets without parasitics, such as [lrange $unannotated 0 4]"
}

# Name the kind of each pin
proc pin_kind {pin} {
    set instance [get_property $pin instance]
    if {$instance eq ""} {
        return port
    }
    set cell [get_property $instance liberty_cell]
    foreach {property kind} {is_clock_gate {clock gate} is_buffer buffer is_inverter inverter
        is_sequential register is_macro macro is_memory macro} {
        if {[get_property $cell $property]} {
            return $kind
        }
    }
    return logic
}

# Read the worst slew of every pin
set rows {}
set kinds {}
set over 0
set unreached {}
dict for {name clocks} $pin_clocks {
    set clocks [lsort -unique $clocks]
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports $name]
        set slew [get_property $object slew_max]
        set kind port
    } else {
        set slew [get_property $object slew_max]
        set kind [pin_kind $object]
    }
    set limit Inf
    foreach clock $clocks {
        foreach edge {rise fall} {
            set limit [expr {min($limit, [dict get $clock_limits $clock $edge])}]
        }
    }
    set slew_ps [expr {$slew * $to_ps}]
    set limit_ps [expr {$limit * $to_ps}]
    if {$slew_ps <= 0.0} {
        lappend unreached $name
    }
    if {$slew_ps > $limit_ps} {
        incr over
    }
    dict incr kinds $kind
    lappend rows [list $name $slew_ps $limit_ps $kind [join $clocks ,]]
}
if {[llength $unreached] > 0} {
    fail "$run: the timer gives no slew at [llength $unreached] clock pins, such as [lrange $unreached 0 4]"
}
set rows [lsort -real -decreasing -index 1 $rows]
lassign [lindex $rows 0] worst_pin worst_ps worst_limit_ps

# Read the timer's own limit at the worst pin
# The timer has no query for a clock's limit, so its check of the worst pin's net is read.
set worst_object [get_pins -quiet $worst_pin]
if {$worst_object eq ""} {
    set worst_object [get_ports $worst_pin]
}
sta::redirect_string_begin
report_check_types -max_slew -net [get_nets -of_objects $worst_object] -verbose
set check_text [sta::redirect_string_end]
if {![regexp {max slew\s+([-0-9.eE+]+)} $check_text -> timer_limit]} {
    fail "$run: the timer's slew check of $worst_pin could not be read"
}
set timer_limit_ps [expr {$timer_limit * $to_ps}]
if {$timer_limit_ps > $worst_limit_ps + 0.01} {
    fail [format "%s: the timer limits %s to %.1f ps, not the clock-path limit %.1f ps" \
        $run $worst_pin $timer_limit_ps $worst_limit_ps]
}

# Write the report
set verdict [expr {$over > 0 ? "FAIL" : "PASS"}]
set summary [format "clock_slew: %s: %d pins, worst %.1f ps at %s, limit %.0f ps, %d over: %s" \
    $run [dict size $pin_clocks] $worst_ps $worst_pin $worst_limit_ps $over $verdict]
set lines {}
lappend lines $summary
lappend lines "netlist $netlist"
lappend lines "constraints $sdc"
lappend lines "parasitics $spef"
lappend lines [format "timer's limit at the worst pin %.1f ps" $timer_limit_ps]
lappend lines "clock nets [dict size $clock_nets], pins by kind: [join [lmap {kind count} $kinds {format {%s %d} $kind $count}] {, }]"
if {[llength $unloaded] > 0} {
    lappend lines "clock nets with a driver alone: [llength $unloaded] ([join $unloaded { }])"
}
lappend lines ""
lappend lines [format "%-56s %9s %9s %9s  %-10s %s" pin slew_ps limit_ps slack_ps kind clocks]
foreach row [lrange $rows 0 9] {
    lassign $row name slew_ps limit_ps kind clocks
    lappend lines [format "%-56s %9.1f %9.1f %9.1f  %-10s %s" $name $slew_ps $limit_ps \
        [expr {$limit_ps - $slew_ps}] $kind $clocks]
}
set text [join $lines \n]
file mkdir $report_dir
set report_file [file join $report_dir "clock_slew_${level}_${mode}_${corner}.rpt"]
set channel [open $report_file w]
puts $channel $text
close $channel
puts $text
puts "clock_slew: report in $report_file"

# Judge the run
puts [format "CLOCK_SLEW %s %s %s pins %d worst_ps %.1f limit_ps %.0f over %d" \
    $level $mode $corner [dict size $pin_clocks] $worst_ps $worst_limit_ps $over]
puts $summary
if {$over > 0} {
    exit 1
}
