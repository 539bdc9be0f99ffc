# Flat timing across the hierarchy

# Stop with a reason
proc fail {reason} {
    puts "flat_timing: FAIL $reason"
    exit 1
}

# Read the settings
# FLAT_MODE is func or shift and FLAT_CORNER is SS or FF. Netlists and parasitics come from the
# final layouts and sign-off's extraction of each level. FLAT_TOP_SDC holds the top's
# constraints as its sign-off reads them (scripts/flat_reference.tcl), FLAT_TILE_BUDGETS the
# tile's port budgets, and FLAT_TIMER_SETTINGS the timer's settings.
foreach name {MODE CORNER TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF TOP_SDC TILE_BUDGETS TIMER_SETTINGS REPORT_DIR} {
    if {![info exists ::env(FLAT_$name)] || $::env(FLAT_$name) eq ""} {
        fail "FLAT_$name is not set"
    }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)
set top_sdc $::env(FLAT_TOP_SDC)
set tile_budgets $::env(FLAT_TILE_BUDGETS)
set report_dir $::env(FLAT_REPORT_DIR)
set run "$mode $corner"
file mkdir $report_dir
source [file join flow lib kit.tcl]
source [file join scripts spef_match.tcl]
source [file join scripts sram_views.tcl]

# Stop on a missing input
foreach input [list $top_netlist $tile_netlist $top_spef $tile_spef $top_sdc $tile_budgets $::env(FLAT_TIMER_SETTINGS)] {
    if {![file isfile $input]} {
        fail "missing input $input"
    }
}

# Read the tile's port budgets
# Each line gives one side of the delay outside the tile for a list of ports, counted from the
# tile's mean clock arrival. A delay line of another form stops the check.
set budgets {}
set channel [open $tile_budgets]
foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*set_(input|output)_delay\M} $line]} continue
    if {![regexp {^\s*set_(input|output)_delay \{\*\}\$outside -(max|min) ([-0-9.]+) \[get_ports \{?([^\]\}]+)\}?\]\s*$} $line -> direction side value patterns]} {
        fail "unparsed budget in $tile_budgets: $line"
    }
    foreach pattern $patterns {
        lappend budgets [list $direction $side $value $pattern]
    }
}
close $channel
if {![llength $budgets]} {
    fail "$tile_budgets gives no port budget"
}

# Give the budget of a tile port on one side
proc port_budget {port direction side} {
    set bare [regsub {\[\d+\]$} $port {}]
    foreach entry $::budgets {
        lassign $entry entry_direction entry_side value pattern
        if {$entry_direction eq $direction && $entry_side eq $side && ([string match $pattern $port] || [string match $pattern $bare])} {
            return $value
        }
    }
    fail "no $side $direction budget for tile port $port in $::tile_budgets"
}

# Read the cells of the corner and the SRAMs that the top places
puts "flat_timing: $run"
if {[catch {sram_views $top_netlist lib} sram_libs]} {
    fail $sram_libs
}
foreach lib [kit_liberty $corner {RVT LVT SLVT}] {
    read_liberty $lib
}
foreach lib $sram_libs {
    read_liberty $lib
}
puts "flat_timing: SRAM views [join [lmap lib $sram_libs { file rootname [file tail $lib] }] {, }]"

# Link both levels flat
read_verilog $tile_netlist
read_verilog $top_netlist
link_design haro_rast

set tiles [get_cells -filter "ref_name == rast_tile" *]
if {[llength $tiles] == 0} {
    fail "no rast_tile instance in $top_netlist"
}

# Refuse parasitics that do not belong to their netlist
# The files' dates say nothing once a checkout or a copy lays them anew, so each SPEF is compared
# with its netlist net by net. Every copy of the tile has the same netlist, so the first is read.
set count [require_spef_match $top_spef haro_rast "" $top_netlist]
puts "flat_timing: $top_spef matches $top_netlist, $count nets"
set first_tile "[spef_plain_name [get_full_name [lindex $tiles 0]]]/"
set count [require_spef_match $tile_spef rast_tile $first_tile $tile_netlist]
puts "flat_timing: $tile_spef matches $tile_netlist, $count nets"

# Annotate the top and every tile copy
read_spef $top_spef
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
}
puts "flat_timing: [llength $tiles] tiles annotated"

# Stop where a net with a load has no parasitics
# Unread inputs and unloaded outputs have no net in the SPEF and are left out.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
        fail "unannotated driver $name not found in the netlist"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded nets without parasitics, first at [lindex $unannotated 0]"
}
set tile_names [lsort [lmap tile $tiles { string map {\\ ""} [get_full_name $tile] }]]

# Time gates input by input, as sign-off does
source $::env(FLAT_TIMER_SETTINGS)

# Read the top's constraints as its sign-off reads them
# Read here, the constraints would count the port budgets from the mean clock arrival over the
# tiles' registers and the top's together, which the top's sign-off and the macro's views never
# see. The file was written from the top with the tiles as macros, so its reference pins are the
# top's own registers.
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them, to read their reference pins
set held [file join $report_dir constraints_${mode}_${corner}.sdc]
write_sdc -digits 6 $held
set channel [open $held]
set constraints [read $channel]
close $channel

# Give a clock pin's arrival midway between early and late, or nothing where it has none
proc mid_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Give the mean arrival of a clock at a set of register clock pins
proc mean_arrival {pins} {
    set times {}
    foreach pin $pins {
        set time [mid_arrival $pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return ""
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Sort the register clock pins of each clock by level
# Clock gates and the SRAMs are no registers of the tree, as in the constraints' mean.
proc level_of {name} {
    set name [string map {\\ ""} $name]
    foreach tile $::tile_names {
        if {[string first "$tile/" $name] == 0} {
            return $tile
        }
    }
    return top
}
set registers {}
foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match fakeram* [get_property $cell ref_name]]} continue
        dict lappend registers [list $clock_name [level_of [get_full_name $pin]]] $pin
    }
}

# Check that each port budget of the top counts from the top's own registers
# The reference pin must be a register of the top, and its arrival within 5 ps of the mean of
# the top's registers, where the register nearest the mean normally lies within 1 ps.
set references {}
foreach {match clock pin} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $constraints] {
    dict set references $clock $pin 1
}
if {![dict exists $references core_clk]} {
    fail "$run: the constraints of $top_sdc give no port budget of core_clk with a reference pin"
}
set reference_lines {}
dict for {clock pins} $references {
    if {![dict exists $registers [list $clock top]]} {
        fail "$run: $clock reaches no register of the top"
    }
    set top_mean [mean_arrival [dict get $registers [list $clock top]]]
    foreach name [dict keys $pins] {
        set level [level_of $name]
        if {$level ne "top"} {
            fail "$run: the port budgets of $clock count from $name, a register of $level, not of the top"
        }
        set pin [get_pins $name]
        set arrival [mid_arrival $pin]
        if {$arrival eq "" || abs($arrival - $top_mean) > 5.0} {
            fail [format "%s: the port budgets of %s count from %s at %s ps, not within 5 ps of the top's mean %.1f ps" \
                $run $clock $name [expr {$arrival eq "" ? "no" : [format %.1f $arrival]}] $top_mean]
        }
        set line [format "%s: budgets of %s count from %s at %.1f ps, mean of the top's registers %.1f ps" \
            $run $clock $name $arrival $top_mean]
        lappend reference_lines $line
        puts "flat_timing: $line"
    }
}

# Report the worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file join $report_dir setup_${mode}_${corner}.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [file join $report_dir hold_${mode}_${corner}.rpt]

# Read the period and uncertainties of core_clk
if {![regexp -- {create_clock -name core_clk -period ([0-9.]+)} $constraints -> period]
    || ![regexp -- {set_clock_uncertainty -setup ([0-9.]+) core_clk} $constraints -> setup_uncertainty]
    || ![regexp -- {set_clock_uncertainty -hold ([0-9.]+) core_clk} $constraints -> hold_uncertainty]} {
    fail "$run: the constraints of $top_sdc give no period or uncertainty of core_clk"
}

# Take each tile's mean clock arrival as its budgets' reference
set top_core_mean [mean_arrival [dict get $registers [list core_clk top]]]
set tile_reference {}
foreach tile $tile_names {
    if {![dict exists $registers [list core_clk $tile]]} {
        fail "$run: core_clk reaches no register of $tile"
    }
    dict set tile_reference $tile [mean_arrival [dict get $registers [list core_clk $tile]]]
}

# Port groups of the tile
set groups {
    broadcast input {rec_* pix_*}
    reset input {rst_n}
    result_ready input {res_ready}
    group_status output {grp_*}
    results output {res_valid res_bank res_slot res_data*}
    scan input {scan_in*}
    scan_out output {scan_out*}
}

# Split each port path of every tile between the levels
# On an input the part outside runs from the top's launch to the tile's pin and the part inside
# from the pin to the tile's capture; on an output the other way. Both count from the tile's mean
# clock arrival, as the tile's budgets do. For setup, outside + inside + slack is the period less
# the uncertainty; for hold, outside + inside - slack is the hold uncertainty.
set rows {}
set open_pins 0
foreach tile $tile_names {
    set reference [dict get $tile_reference $tile]
    foreach {group direction patterns} $groups {
        set pins {}
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet [string map {[ \\[ ] \\]} $tile]/$pattern]
        }
        if {![llength $pins]} {
            fail "$run: $tile has no pin of $group ($patterns)"
        }
        foreach pin $pins {
            set port [string range [string map {\\ ""} [get_full_name $pin]] [string length $tile/] end]
            foreach check {setup hold} {
                set side [expr {$check eq "setup" ? "max" : "min"}]
                set budget [port_budget $port $direction $side]
                foreach edge {rise fall} {
                    set arrival [get_property $pin arrival_${side}_$edge]
                    set slack [get_property $pin slack_${side}_$edge]
                    if {![string is double -strict $arrival] || ![string is double -strict $slack] || abs($slack) > 1e9 || abs($arrival) > 1e9} {
                        incr open_pins
                        continue
                    }
                    if {$check eq "setup"} {
                        set required [expr {$arrival + $slack}]
                        set far [expr {$period - $setup_uncertainty - ($required - $reference)}]
                        set near [expr {$arrival - $reference}]
                        set budget_inside [expr {$period - $setup_uncertainty - $budget}]
                    } else {
                        set required [expr {$arrival - $slack}]
                        set far [expr {$reference - $required + $hold_uncertainty}]
                        set near [expr {$arrival - $reference}]
                        set budget_inside [expr {$hold_uncertainty - $budget}]
                    }
                    if {$direction eq "input"} {
                        set outside $near
                        set inside $far
                    } else {
                        set outside $far
                        set inside $near
                    }
                    lappend rows [list $check $group $tile $port $edge $slack $outside $inside $budget $budget_inside]
                }
            }
        }
    }
}

# Write every pin's split for the budgets' derivation
set table [open [file join $report_dir ports_${mode}_${corner}.tsv] w]
puts $table [join {check group tile port edge slack outside inside budget budget_inside} "\t"]
foreach row $rows {
    puts $table [join [lmap value $row { expr {[string is double -strict $value] ? [format %.1f $value] : $value} }] "\t"]
}
close $table

# Find the row of a group whose part comes nearest its budget, or lies furthest over it
# For setup a part is over its budget when it is longer, for hold when it is shorter. Gives the
# margin, negative when over, and the row.
proc nearest_budget {check rows index budget_index} {
    set nearest ""
    foreach row $rows {
        set value [lindex $row $index]
        set limit [lindex $row $budget_index]
        set margin [expr {$check eq "setup" ? $limit - $value : $value - $limit}]
        if {$nearest eq "" || $margin < [lindex $nearest 0]} {
            set nearest [list $margin $row]
        }
    }
    return $nearest
}

# Read the worst edge at the first cells inside a tile pin, or nothing where none has an edge
proc inside_edge {tile port} {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $tile/$port]]
    if {![llength $net]} {
        return ""
    }
    set worst ""
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set slew [expr {[get_property $load slew_max] * $::to_ps}]
        if {![string is double -strict $slew] || $slew <= 0.0 || $slew > 1e9} {
            continue
        }
        if {$worst eq "" || $slew > [lindex $worst 0]} {
            set worst [list $slew [string range [spef_plain_name [get_full_name $load]] [string length $tile/] end]]
        }
    }
    return $worst
}

# Convert the timer's units to ps
set to_ps [expr {[sta::unit_scale time] / 1e-12}]

# Judge both parts of each group against the tile's budgets
# The tile's part must be within its budget in both modes. In the functional mode the top's part
# must be within the tile's budget too, at setup at SS and at hold at FF, the corners from which
# the budgets are derived; at the other corner it is reported. In the shift mode the top's scan
# ports carry 2 ns outside, so the top's part of every port-fed scan_in path lies far over the
# tile's budget on any layout; there the top's part is reported and the group's whole path is
# judged instead.
set judge_top [expr {$mode eq "func"}]
set summary {}
set over {}
set top_over {}
set top_noted {}
set whole_over {}
foreach check {setup hold} {
    foreach {group direction patterns} $groups {
        set group_rows [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $rows $check] $group]
        if {![llength $group_rows]} {
            fail "$run: no timed $check path through the $group pins"
        }
        set worst [lindex [lsort -real -index 5 $group_rows] 0]
        lassign [nearest_budget $check $group_rows 6 8] top_margin top_row
        lassign [nearest_budget $check $group_rows 7 9] tile_margin tile_row
        dict set summary $check $group [list $worst $top_margin $top_row $tile_margin $tile_row]
        set top_pin "[lindex $top_row 2]/[lindex $top_row 3]"
        set tile_pin "[lindex $tile_row 2]/[lindex $tile_row 3]"
        puts [format "FLAT_GROUP %s %s %s %s top_ps %.1f top_budget_ps %.0f tile_ps %.1f tile_budget_ps %.0f whole_slack_ps %.1f" \
            $mode $corner $check $group [lindex $top_row 6] [lindex $top_row 8] [lindex $tile_row 7] [lindex $tile_row 9] [lindex $worst 5]]
        if {$tile_margin < 0} {
            lappend over [format "%s %s: the tile's part in %s takes %.1f ps against its budget %.0f ps" \
                $check $group $tile_pin [lindex $tile_row 7] [lindex $tile_row 9]]
        }
        if {$top_margin < 0 && (($check eq "setup" && $corner eq "SS") || ($check eq "hold" && $corner eq "FF"))} {
            lappend top_over [format "%s %s: the top's part to %s takes %.1f ps against the tile's budget %.0f ps, whole path %+.1f ps" \
                $check $group $top_pin [lindex $top_row 6] [lindex $top_row 8] [lindex $worst 5]]
        } elseif {$top_margin < 0} {
            lappend top_noted [format "%s %s: the top's part to %s takes %.1f ps against the tile's budget %.0f ps, whole path %+.1f ps" \
                $check $group $top_pin [lindex $top_row 6] [lindex $top_row 8] [lindex $worst 5]]
        }
        if {[lindex $worst 5] < 0} {
            lappend whole_over [format "%s %s: the whole path through %s/%s has %+.1f ps of slack" \
                $check $group [lindex $worst 2] [lindex $worst 3] [lindex $worst 5]]
        }
    }
}

# Read the edge at each tile data input, at the first cells inside the tile
# These are the edges that the tile's part of each input path was timed with above.
set edge_groups {rec_* pix_* rst_n res_ready scan_in*}
set edges {}
foreach pattern $edge_groups {
    set worst ""
    foreach tile $tile_names {
        set pins [get_pins -quiet -filter "direction == input" [string map {[ \\[ ] \\]} $tile]/$pattern]
        if {![llength $pins]} {
            fail "$run: $tile has no input $pattern"
        }
        foreach pin $pins {
            set port [string range [spef_plain_name [get_full_name $pin]] [string length $tile/] end]
            set edge [inside_edge $tile $port]
            if {$edge eq ""} {
                fail "$run: no edge at the cells inside $tile/$port"
            }
            if {$worst eq "" || [lindex $edge 0] > [lindex $worst 0]} {
                set worst [list {*}$edge $tile $port]
            }
        }
    }
    lassign $worst slew cell tile port
    set part_rows [lsearch -all -inline -exact -index 3 [lsearch -all -inline -exact -index 2 [lsearch -all -inline -exact -index 0 $rows setup] $tile] $port]
    if {![llength $part_rows]} {
        fail "$run: no timed setup path through $tile/$port"
    }
    set part_row [lindex [lsort -real -decreasing -index 7 $part_rows] 0]
    dict set edges $pattern [list $slew $tile $port $cell [lindex $part_row 7] [lindex $part_row 9]]
    puts [format "FLAT_EDGE %s %s %s worst_ps %.1f at %s/%s tile_part_ps %.1f tile_budget_ps %.0f" \
        $mode $corner $pattern $slew $tile $port [lindex $part_row 7] [lindex $part_row 9]]
}

# Write the report
set report [open [file join $report_dir ports_${mode}_${corner}.rpt] w]
puts $report "Tile port paths, $mode mode at $corner, split at the tile's pins"
puts $report "Times are in ps from each tile's mean clock arrival, and the budgets come from $tile_budgets."
foreach line $reference_lines {
    puts $report $line
}
puts $report [format "Mean clock arrival of each tile's registers, the reference of its budgets, against the top's %.1f ps (%d registers):" \
    $top_core_mean [llength [dict get $registers [list core_clk top]]]]
foreach tile $tile_names {
    puts $report [format "  %-14s %.1f ps (%+.1f ps), %d registers" $tile [dict get $tile_reference $tile] \
        [expr {[dict get $tile_reference $tile] - $top_core_mean}] [llength [dict get $registers [list core_clk $tile]]]]
}

# Both parts of each group against the budgets
puts $report ""
puts $report "Each group's part in the top and in the tile, at the pin nearest the tile's budget or furthest over it,"
puts $report "and the whole path's worst slack. A margin below 0 is over the budget. The tile's part and the whole"
if {$judge_top} {
    puts $report "path are judged, and so is the top's part, in this functional mode, at setup at SS and hold at FF."
} else {
    puts $report "path are judged. The top's part is reported only, since the top's scan ports carry 2 ns outside in"
    puts $report "this shift mode."
}
puts $report [format "%-6s %-13s %10s %7s %8s %-4s %11s %7s %8s %-4s %10s" check group "top's part" budget margin "" \
    "tile's part" budget margin "" "whole path"]
dict for {check groups_of_check} $summary {
    dict for {group entry} $groups_of_check {
        lassign $entry worst top_margin top_row tile_margin tile_row
        puts $report [format "%-6s %-13s %10.1f %7.0f %+8.1f %-4s %11.1f %7.0f %+8.1f %-4s %+10.1f" $check $group \
            [lindex $top_row 6] [lindex $top_row 8] $top_margin [expr {$top_margin < 0 ? "over" : ""}] \
            [lindex $tile_row 7] [lindex $tile_row 9] $tile_margin [expr {$tile_margin < 0 ? "over" : ""}] [lindex $worst 5]]
        puts $report [format "%-20s top's part at %s/%s, tile's part at %s/%s, whole path at %s/%s" "" \
            [lindex $top_row 2] [lindex $top_row 3] [lindex $tile_row 2] [lindex $tile_row 3] [lindex $worst 2] [lindex $worst 3]]
    }
}

# Worst path of each group with its split
puts $report ""
puts $report "Each group's worst path split at the tile's pin"
puts $report [format "%-6s %-13s %-14s %-18s %8s %10s %8s %11s %8s" check group tile pin slack "top's part" budget "tile's part" budget]
dict for {check groups_of_check} $summary {
    dict for {group entry} $groups_of_check {
        lassign [lindex $entry 0] - - tile port edge slack outside inside budget budget_inside
        puts $report [format "%-6s %-13s %-14s %-18s %+8.1f %10.1f %8.0f %11.1f %8.0f" $check $group $tile $port $slack \
            $outside $budget $inside $budget_inside]
    }
}

# Edges at the tile's data inputs
puts $report ""
puts $report "Worst edge at each group of tile data inputs over every tile, at the first cells inside the tile,"
puts $report "with the tile's part of that pin's setup path. The tile's own constraints ask for 45 ps at its pins."
puts $report [format "%-10s %8s %-34s %-24s %11s %7s" inputs "edge" pin "first cell" "tile's part" budget]
dict for {pattern entry} $edges {
    lassign $entry slew tile port cell part budget_inside
    puts $report [format "%-10s %8.1f %-34s %-24s %11.1f %7.0f" $pattern $slew $tile/$port $cell $part $budget_inside]
}
puts $report ""
puts $report "Pin edges without a timed path (constants and untimed pins): $open_pins"
close $report
puts "flat_timing: tile ports split in [file join $report_dir ports_${mode}_${corner}.rpt]"

# Judge the figures
# The timer's commands give slack in the SDC's unit, ps; its internal calls would give seconds.
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
puts [format "FLAT %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $mode $corner $setup_wns $setup_tns $hold_wns]
set group_checks [expr {[llength $groups] / 3 * 2}]
if {!$judge_top} {
    foreach line $top_over {
        puts "flat_timing: top's part over the tile's budget, reported and not judged in the shift mode: $line"
    }
}
foreach line $top_noted {
    puts "flat_timing: top's part over the tile's budget, reported and not judged at $corner: $line"
}
set failures {}
foreach line $over {
    lappend failures "$run: $line"
}
if {$judge_top} {
    foreach line $top_over {
        lappend failures "$run: $line"
    }
}
foreach line $whole_over {
    lappend failures "$run: $line"
}
foreach line $failures {
    puts "flat_timing: FAIL $line"
}
if {[llength $over]} {
    puts "flat_timing: FAIL $run: the tile's part is over its budget in [llength $over] of $group_checks group checks"
}
if {$judge_top && [llength $top_over]} {
    puts "flat_timing: FAIL $run: the top's part is over the tile's budget in [llength $top_over] of $group_checks group checks"
}
if {$setup_wns < 0 || $hold_wns < 0} {
    fail "$run: negative slack"
}
if {[llength $failures]} {
    fail "$run: [llength $failures] group checks failed"
}
puts "flat_timing: PASS $run"
