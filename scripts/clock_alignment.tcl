# Clock alignment across the hierarchy

# Stop with a reason
proc fail {reason} {
    puts "clock_alignment: FAIL $reason"
    exit 1
}

# Read the settings
# ALIGN_CORNER is SS, TT or FF. The tile's timing view of that corner gives the latency that the
# top's tree builder balances the tiles' clock pins with.
foreach name {CORNER TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF TILE_LIB TOP_SDC REPORT_DIR} {
    if {![info exists ::env(ALIGN_$name)] || $::env(ALIGN_$name) eq ""} {
        fail "ALIGN_$name is not set"
    }
}
set corner $::env(ALIGN_CORNER)
set top_netlist $::env(ALIGN_TOP_NETLIST)
set tile_netlist $::env(ALIGN_TILE_NETLIST)
set top_spef $::env(ALIGN_TOP_SPEF)
set tile_spef $::env(ALIGN_TILE_SPEF)
set tile_lib $::env(ALIGN_TILE_LIB)
set top_sdc $::env(ALIGN_TOP_SDC)
set report_dir $::env(ALIGN_REPORT_DIR)
if {$corner ni {SS TT FF}} {
    fail "unknown corner $corner"
}
source [file join flow lib kit.tcl]
source [file join scripts spef_match.tcl]
source [file join scripts sram_views.tcl]
foreach input [list $top_netlist $tile_netlist $top_spef $tile_spef $tile_lib $top_sdc] {
    if {![file isfile $input]} {
        fail "$corner: missing input $input"
    }
}
file mkdir $report_dir

# Read the view's clock latency tables
# The view gives the earliest and the latest register of the tile behind its clock pin, without
# derates, as a function of the slew at the pin.
source [file join flow haro_rast view_latency.tcl]
if {[catch {read_view_latency $tile_lib core_clk} view_tables]} {
    fail "$corner: $view_tables"
}

# Read the cells of the corner and the SRAMs that the top places
puts "clock_alignment: func at $corner"
if {[catch {sram_views $top_netlist lib} sram_libs]} {
    fail "$corner: $sram_libs"
}
foreach lib [kit_liberty $corner {RVT LVT SLVT}] {
    read_liberty $lib
}
foreach lib $sram_libs {
    read_liberty $lib
}
puts "clock_alignment: SRAM views [join [lmap lib $sram_libs { file rootname [file tail $lib] }] {, }]"

# Link both levels flat
read_verilog $tile_netlist
read_verilog $top_netlist
link_design haro_rast
set tiles [get_cells -filter "ref_name == rast_tile" *]
if {[llength $tiles] == 0} {
    fail "$corner: no rast_tile instance in $top_netlist"
}

# Refuse parasitics that do not belong to their netlist
# Every copy of the tile has the same netlist, so the first is compared.
set count [require_spef_match $top_spef haro_rast "" $top_netlist]
puts "clock_alignment: $top_spef matches $top_netlist, $count nets"
set count [require_spef_match $tile_spef rast_tile "[spef_plain_name [get_full_name [lindex $tiles 0]]]/" $tile_netlist]
puts "clock_alignment: $tile_spef matches $tile_netlist, $count nets"

# Annotate the top and every tile copy
read_spef $top_spef
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
}

# Read the top's constraints as after the clock tree
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]

# Sort the core clock's register clock pins by level
# Clock gates and SRAMs are kept apart from the registers.
set arrivals {}
set registers {}
set tile_names [lmap tile $tiles { get_full_name $tile }]
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    if {[string match ICG* $reference]} {
        continue
    }
    set level [lindex [split $name /] 0]
    if {$level ni $tile_names} {
        set level top
    }
    if {[string match fakeram* $reference]} {
        set level "$level SRAM"
    } else {
        dict lappend registers $level $cell
    }
    dict lappend arrivals "$level late" [get_property $pin arrival_max_rise]
    dict lappend arrivals "$level early" [get_property $pin arrival_min_rise]
}
if {![dict exists $registers top]} {
    fail "$corner: no register of the top is clocked by core_clk"
}

# Give count, least, greatest and mean of a list
proc spread {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set sorted [lsort -real $values]
    return [list [llength $values] [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $values]}]]
}

# Report the arrival at the registers of each level
set report [open [file join $report_dir clock_alignment_$corner.rpt] w]
set top_mean [lindex [spread [dict get $arrivals "top late"]] 3]
puts $report "Clock arrival at the registers, func, $corner (ps, derates included)"
puts $report [format "%-18s %6s %8s %8s %8s %8s %8s %8s" level count "late min" "late max" "late mean" \
    "spread" "early" "to top"]
foreach level [linsert $tile_names 0 top "top SRAM"] {
    if {![dict exists $arrivals "$level late"]} {
        fail "$corner: no register clock pin of $level"
    }
    lassign [spread [dict get $arrivals "$level late"]] count least greatest mean
    set early_mean [lindex [spread [dict get $arrivals "$level early"]] 3]
    set line [format "%-18s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %+8.1f" $level $count $least $greatest $mean \
        [expr {$greatest - $least}] $early_mean [expr {$mean - $top_mean}]]
    puts $report $line
    puts "ALIGN $corner $line"
}

# Give the cell that drives a tile's clock pin, or a question mark
proc clock_driver {tile_name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $tile_name]/core_clk]
    set net [get_nets -quiet -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return ?
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    return "[get_full_name $cell] ([get_property $cell ref_name])"
}

# Report each tile's offset from the top's registers
# Each offset is a late arrival at the tile's registers less the mean late arrival at the top's.
# The table is read again by the budgets' derivation (scripts/tile_budgets.py).
puts $report ""
puts $report [format "Tile clock offsets against the mean arrival at the top's registers, %.1f ps, %s (ps)" $top_mean $corner]
puts $report [format "%-18s %14s %14s %14s  %s" tile "registers' mean" "latest" "earliest" "clock pin driven by"]
set table [open [file join $report_dir tile_offsets_$corner.tsv] w]
puts $table [join {corner tile mean latest earliest driver} "\t"]
set offset_limit 10.0
set outside_window {}
foreach tile_name $tile_names {
    lassign [spread [dict get $arrivals "$tile_name late"]] count least greatest mean
    set offsets [list [expr {$mean - $top_mean}] [expr {$greatest - $top_mean}] [expr {$least - $top_mean}]]
    set driver [clock_driver $tile_name]
    puts $report [format "%-18s %+14.1f %+14.1f %+14.1f  %s" $tile_name {*}$offsets $driver]
    puts $table [join [list $corner [spef_plain_name $tile_name] {*}[lmap offset $offsets { format %.1f $offset }] \
        [lindex $driver 0]] "\t"]
    puts [format "TILE_CLOCK_OFFSET %s %s mean_ps %+.1f latest_ps %+.1f earliest_ps %+.1f" $corner $tile_name {*}$offsets]
    if {abs([lindex $offsets 0]) > $offset_limit} {
        lappend outside_window [format "%s: the registers of %s lie %+.1f ps from the top's on average (top's mean %.1f ps), beyond %.0f ps; its clock pin is driven by %s" \
            $corner [spef_plain_name $tile_name] [lindex $offsets 0] $top_mean $offset_limit $driver]
    }
}
close $table

# Report the mid-point of each tile's SS and FF offsets
# A tile reads several ps earlier at FF than at SS, so the layout aims each tile at the middle of
# its two offsets. The other corner's table is taken only when it is newer than both netlists,
# since an older one may come from another layout. The mid-point is reported, not judged.
set other [dict get {SS FF FF SS TT ""} $corner]
set other_table [file join $report_dir tile_offsets_$other.tsv]
set midpoint_note ""
if {$other eq ""} {
    set midpoint_note "no mid-points at $corner"
} elseif {![file isfile $other_table]} {
    set midpoint_note "no mid-points: $other_table is missing"
} elseif {[file mtime $other_table] < max([file mtime $top_netlist], [file mtime $tile_netlist])} {
    set midpoint_note "no mid-points: $other_table is older than the netlists"
} else {
    set offsets_by_corner {}
    foreach table_file [list [file join $report_dir tile_offsets_$corner.tsv] $other_table] {
        set channel [open $table_file]
        gets $channel
        while {[gets $channel line] >= 0} {
            lassign [split $line "\t"] table_corner tile mean
            dict set offsets_by_corner $table_corner $tile $mean
        }
        close $channel
    }
    set tile_list [lmap tile_name $tile_names { spef_plain_name $tile_name }]
    foreach table_corner {SS FF} {
        if {![dict exists $offsets_by_corner $table_corner]
            || [lsort [dict keys [dict get $offsets_by_corner $table_corner]]] ne [lsort $tile_list]} {
            set midpoint_note "no mid-points: the SS and FF tables do not list the same tiles"
        }
    }
}
if {$midpoint_note ne ""} {
    puts "clock_alignment: $midpoint_note"
} else {
    set midpoint_file [file join $report_dir tile_midpoints.tsv]
    set channel [open $midpoint_file w]
    puts $channel [join {tile SS FF mid half_spread} "\t"]
    foreach tile $tile_list {
        set slow [dict get $offsets_by_corner SS $tile]
        set fast [dict get $offsets_by_corner FF $tile]
        set mid [expr {($slow + $fast) / 2.0}]
        set half_spread [expr {abs($slow - $fast) / 2.0}]
        puts $channel [join [list $tile $slow $fast [format %.2f $mid] [format %.2f $half_spread]] "\t"]
        puts [format "TILE_CLOCK_MIDPOINT %s SS_ps %+.1f FF_ps %+.1f mid_ps %+.2f half_spread_ps %.2f" \
            $tile $slow $fast $mid $half_spread]
    }
    close $channel
    puts "clock_alignment: mid-points of the SS and FF offsets in $midpoint_file"
}

# Report each tile's clock entry against its view
# The two levels' parasitics meet at the tile's pin, which the timer does not place on the
# wire, so each tile is read at its first clock cell instead. The real latency runs from there
# to the tile's registers. The view's latest register, derated by the SDC's late factor as the
# top's timer derates it, also holds the tile's short wire from its pin to that cell.
set late_derate 1.05
puts $report ""
puts $report "Tile clock entries against the view, $corner (ps)"
puts $report [format "%-18s %8s %8s %8s %8s %8s %8s" tile "entry" slew "real min" "real mean" \
    "real max" "view max"]
foreach tile $tiles {
    set tile_name [get_full_name $tile]
    set entry_net [get_nets [string map {[ \\[ ] \\]} $tile_name]/core_clk]
    set entry_pins [get_pins -of_objects $entry_net]
    if {[llength $entry_pins] != 1} {
        fail "$corner: $tile_name has [llength $entry_pins] clock cells on its pin's net, not one"
    }
    set entry [lindex $entry_pins 0]
    set entry_late [get_property $entry arrival_max_rise]
    set slew [get_property $entry slew_max_rise]
    lassign [spread [dict get $arrivals "$tile_name late"]] count least greatest mean
    set view [expr {$late_derate * [view_latency $view_tables late $slew]}]
    set line [format "%-18s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $tile_name $entry_late $slew \
        [expr {$least - $entry_late}] [expr {$mean - $entry_late}] [expr {$greatest - $entry_late}] $view]
    puts $report $line
    puts "ALIGN $corner entry $line"
}

# Report the register-to-register paths between the levels
# Port budgets are left out: each path starts and ends on a register of a different level.
puts $report ""
puts $report "Worst register paths between the levels, $corner (ps)"
puts $report [format "%-24s %10s %10s" direction setup hold]
proc worst_between {from to delay} {
    set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        return NaN
    }
    return [get_property [lindex $paths 0] slack]
}
set worst_setup Inf
set worst_hold Inf
foreach tile $tiles {
    set tile_name [get_full_name $tile]
    foreach {direction from to} [list "top to $tile_name" [dict get $registers top] [dict get $registers $tile_name] \
            "$tile_name to top" [dict get $registers $tile_name] [dict get $registers top]] {
        set setup [worst_between $from $to max]
        set hold [worst_between $from $to min]
        if {$setup eq "NaN" || $hold eq "NaN"} {
            fail "$corner: no register path from [lindex $direction 0] to [lindex $direction end]"
        }
        set worst_setup [expr {min($worst_setup, $setup)}]
        set worst_hold [expr {min($worst_hold, $hold)}]
        set line [format "%-24s %+10.1f %+10.1f" $direction $setup $hold]
        puts $report $line
        puts "ALIGN $corner path $line"
    }
}
close $report
puts [format "CLOCK_ALIGNMENT %s top_late_mean_ps %.1f between_levels_setup_ps %.1f between_levels_hold_ps %.1f" \
    $corner $top_mean $worst_setup $worst_hold]

# Judge each tile's offset
# Every tile's registers must lie within 10 ps of the top's own on average, the window that the
# tile's port budgets are derived for (floorplan document, section Timing budgets).
foreach line $outside_window {
    puts "clock_alignment: FAIL $line"
}
if {[llength $outside_window]} {
    fail [format "%s: %d of %d tiles lie beyond %.0f ps of the top's registers" $corner [llength $outside_window] [llength $tile_names] $offset_limit]
}
puts [format "clock_alignment: PASS %s: every tile's registers' mean lies within %.0f ps of the top's registers' mean %.1f ps" \
    $corner $offset_limit $top_mean]
