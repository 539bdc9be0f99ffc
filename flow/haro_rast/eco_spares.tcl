# Top metal-only ECO on spare cells

source [file join flow haro_rast setup.tcl]
source [file join flow lib spares.tcl]
read_db $::env(STAGE_INPUT)
set db_block [ord::get_db_block]
set db [ord::get_db]
set report_dir [file join $::env(STAGE_DIR) reports]
file mkdir $report_dir

# Read the plan and the cells mapped onto the spare kinds
source $::env(ECO_PLAN)
source $::env(ECO_CELLS)
puts "ECO: [llength $eco_inputs] inputs, [llength $eco_outputs] outputs, [llength $eco_registers] new registers, [llength $eco_cells] spare gates"

proc um {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take a spare that the fit chose, which must still be free
# A spare is free while every input sits on a low tie of its cluster and no output drives a net.
proc take_spare {name purpose} {
    global db_block
    set inst [$db_block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
        error "ECO: FAIL $name, chosen for $purpose, is no spare of the layout"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {([$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_lo_*_net [$net getName]]))
                || ([$iterm isOutputSignal] && $net ne "NULL")} {
            error "ECO: FAIL $name, chosen for $purpose, is not free"
        }
    }
    return $inst
}

# Nets of the change by label
set nets {}
set touched {}
set used {}
proc touch {net} {
    global touched
    dict set touched [$net getName] 1
}

# Record a spare's new use for the lists
proc record_use {inst function} {
    global used
    lassign [inst_centre $inst] x y
    lappend used [list [$inst getName] [[$inst getMaster] getName] $function [um $x] [um $y]]
    puts "ECO: [$inst getName] ([[$inst getMaster] getName]) at ([um $x], [um $y]) um: $function"
}

# Connect a spare pin, moving it off its tie
# The spares and their ties are dont_touch, which is lifted for the edit alone.
proc connect_pin {inst pin net} {
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [[$inst getMaster] getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        set keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $keep
    }
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $keep
    touch $net
}

# Resolve the mapped netlist's aliases
proc resolve {label} {
    global eco_aliases
    foreach pair $eco_aliases {
        if {[lindex $pair 0] eq $label} {
            return [resolve [lindex $pair 1]]
        }
    }
    return $label
}

# Make a net of its own for a label
proc label_net {label} {
    global nets db_block
    set label [resolve $label]
    if {![dict exists $nets $label]} {
        set net [odb::dbNet_create $db_block "eco_$label"]
        dict set nets $label $net
        touch $net
    }
    return [dict get $nets $label]
}

# Map the inputs and their inverted copies to the layout's nets
foreach entry [concat $eco_inputs [lmap pair $eco_complement_nets {list [lindex $pair 0] net [lindex $pair 1]}]] {
    lassign $entry label kind name
    if {$kind eq "register"} continue
    set net [$db_block findNet $name]
    if {$net eq "NULL"} {
        error "ECO: net $name of the plan is not in the layout"
    }
    dict set nets $label $net
    puts "ECO: $label is [$net getName]"
}

# Give each port that nothing read until now its spare buffer
foreach cell $eco_cells {
    lassign $cell name kind connections port_label
    if {$kind ne "port buffer"} continue
    set port_net [dict get $nets $port_label]
    set inst [take_spare $name "buffer of port [$port_net getName]"]
    set buffered [odb::dbNet_create $db_block "eco_${port_label}_buffered"]
    foreach {pin role} $connections {
        switch -- $role {
            A { connect_pin $inst $pin $port_net }
        }
    }
    connect_pin $inst Y $buffered
    dict set nets $port_label $buffered
    record_use $inst "buffer of port [$port_net getName]"
}

# Take the new registers' flops
set flops {}
foreach entry $eco_registers {
    lassign $entry name master like d_label q_label chain_label
    set like_inst [$db_block findInst $like]
    if {$like_inst eq "NULL"} {
        error "ECO: clock reference $like is not in the layout"
    }
    set flop_name [lindex [lsearch -inline -index 0 $eco_flops $name] 1]
    set flop [take_spare $flop_name "register $name"]
    dict set flops $name [list $flop $like_inst $d_label $q_label $chain_label]
    dict set nets $q_label [odb::dbNet_create $db_block "eco_[regsub -all {[^A-Za-z0-9_]} $name _]_qn"]
    touch [dict get $nets $q_label]
}

# Connect each gate of the change on its spare
# A pin on the low tie stays where it is.
foreach cell $eco_cells {
    lassign $cell name kind connections port_label
    if {$kind eq "port buffer"} continue
    set inst [take_spare $name "gate $kind"]
    set described {}
    foreach {pin label} $connections {
        switch -- $label {
            tie_lo { }
            default { connect_pin $inst $pin [label_net $label] }
        }
        lappend described "$pin=[expr {$label eq {tie_lo} ? {low tie} : [[label_net $label] getName]}]"
    }
    record_use $inst "$kind of the change ([join $described {, }])"
}

# Drive each changed endpoint from its new net
# The pin at the head of the buffers in front of the endpoint moves to the new net, and the
# old driver's net stays as the new gate's input.
foreach entry $eco_outputs {
    lassign $entry label kind first second
    if {$kind ne "endpoint"} continue
    set inst [$db_block findInst $first]
    set iterm [$inst findITerm $second]
    set old [$iterm getNet]
    touch $old
    $iterm disconnect
    $iterm connect [label_net $label]
    puts "ECO: $first/$second moves from [$old getName] to [[label_net $label] getName]"
}

# Join each new flop to its clock, its D net and the scan chain
# The flop takes its reference's clock leaf and scan enable. It goes into the chain right after
# the reference, or after the chain flop on that leaf nearest to it where the reference ends
# its chain. The kit's scan flops have QN alone, so the change's inverter of QN, which the
# fit gives the strongest spare, drives the next flop's SI and the chain keeps its inversion.
dict for {name flop} $flops {
    lassign $flop inst like_inst d_label q_label chain_label
    set clock_net [[$like_inst findITerm CLK] getNet]
    set enable_net [[$like_inst findITerm SE] getNet]
    set best {}
    set best_distance inf
    lassign [inst_centre $inst] flop_x flop_y
    foreach iterm [$clock_net getITerms] {
        set candidate [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || [string match spare_* [$candidate getName]]} continue
        set out_net [[$candidate findITerm QN] getNet]
        set next {}
        foreach load [$out_net getITerms] {
            if {[[$load getMTerm] getName] eq "SI"} {
                lappend next $load
            }
        }
        if {[llength $next] != 1} continue
        lassign [inst_centre $candidate] x y
        set distance [expr {$candidate eq $like_inst ? -1 : abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $candidate $out_net [lindex $next 0]]
        }
    }
    if {![llength $best]} {
        error "ECO: no chain flop on [$clock_net getName] hands its QN to another flop's SI"
    }
    lassign $best previous previous_net next_si
    set next_inst [$next_si getInst]
    connect_pin $inst CLK $clock_net
    connect_pin $inst SE $enable_net
    connect_pin $inst D [label_net $d_label]
    connect_pin $inst SI $previous_net
    connect_pin $inst QN [dict get $nets $q_label]
    record_use $inst "register $name, clocked on [$clock_net getName], in the chain after [$previous getName]"
    set chain_net [label_net $chain_label]
    touch $previous_net
    $next_si disconnect
    $next_si connect $chain_net
    puts "ECO: [$chain_net getName], the inverted QN of $name, drives [$next_inst getName]/SI"
}

# Mark the used gates dont_touch again
# The flops stay free of it, as they were placed, since a dont_touch flop stops the clock tools.
foreach entry $used {
    if {![string match SDF* [lindex $entry 1]]} {
        [$db_block findInst [lindex $entry 0]] setDoNotTouch 1
    }
}

# Write the lists of the change
set out [open [file join $::env(STAGE_DIR) spares_used.csv] w]
puts $out "# Spare cells used by the metal-only change, written by flow/haro_rast/eco_spares.tcl"
puts $out "instance,cell,function,x_um,y_um"
foreach entry $used {
    lassign $entry name cell function x y
    puts $out "$name,$cell,\"[string map {\" '} $function]\",$x,$y"
}
close $out
set touched_names [lsort [dict keys $touched]]
set out [open [file join $::env(STAGE_DIR) eco_nets.txt] w]
puts $out [join $touched_names "\n"]
close $out
puts "ECO: [llength $used] spares used, [llength $touched_names] nets to route"

# Remove the touched nets' wires and write the design for routing
foreach name $touched_names {
    set net [$db_block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
