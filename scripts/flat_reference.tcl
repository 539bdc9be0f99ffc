# Top constraints for flat timing

# Stop with a reason
proc fail {reason} {
    puts "flat_reference: FAIL $reason"
    exit 1
}

# Read the settings
# FLAT_MODE is func or shift and FLAT_CORNER SS or FF, and FLAT_MODE_SDC holds the top's
# constraints of the mode. The top is read as its sign-off reads it, with the tiles as their
# timing views of the corner, and the constraints are written with every value resolved to
# FLAT_TOP_SDC.
foreach name {MODE CORNER MODE_SDC TOP_NETLIST TOP_SPEF TILE_LIB TOP_SDC} {
    if {![info exists ::env(FLAT_$name)] || $::env(FLAT_$name) eq ""} {
        fail "FLAT_$name is not set"
    }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_lib $::env(FLAT_TILE_LIB)
set output $::env(FLAT_TOP_SDC)
set mode_sdc $::env(FLAT_MODE_SDC)
source [file join flow lib kit.tcl]
source [file join scripts spef_match.tcl]
source [file join scripts sram_views.tcl]

# Stop on a missing input
foreach input [list $top_netlist $top_spef $tile_lib $mode_sdc] {
    if {![file isfile $input]} {
        fail "missing input $input"
    }
}

# Read the cells, the SRAMs that the top places and the tile's view of the corner
puts "flat_reference: $mode at $corner from $mode_sdc"
if {[catch {sram_views $top_netlist lib} sram_libs]} {
    fail $sram_libs
}
foreach lib [kit_liberty $corner {RVT LVT SLVT}] {
    read_liberty $lib
}
foreach lib $sram_libs {
    read_liberty $lib
}
puts "flat_reference: SRAM views [join [lmap lib $sram_libs { file rootname [file tail $lib] }] {, }]"
read_liberty $tile_lib

# Link the top with the tiles as macros
read_verilog $top_netlist
link_design haro_rast
set count [require_spef_match $top_spef haro_rast "" $top_netlist]
puts "flat_reference: $top_spef matches $top_netlist, $count nets"
read_spef $top_spef

# Read the constraints as after the clock tree
# The tiles are macros here, so the port budgets count from the top's own registers.
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them
file mkdir [file dirname $output]
write_sdc -digits 6 $output

# Name each clock's reference pin and mean arrival
set channel [open $output]
set body [read $channel]
close $channel
set references {}
foreach {match clock pin} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $body] {
    dict set references $clock $pin 1
}
if {![dict exists $references core_clk]} {
    fail "$output has no port budget of core_clk with a reference pin"
}
foreach clock [lsort [dict keys $references]] {
    puts [format "flat_reference: %s mean arrival at the top's registers %.1f ps, reference %s" \
        $clock [mean_clock_arrival $clock] [join [dict keys [dict get $references $clock]] ", "]]
}
puts "flat_reference: wrote $output"

# Report the worst edge at each group of tile data inputs
# The edge is read at the tile's pin with the tile as its timing view, as the top's sign-off reads
# it. The tile's constraints ask the top's layout for 45 ps there, which the views do not carry,
# so the figure is reported and not judged.
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set tiles [get_cells -filter "ref_name == rast_tile" *]
if {![llength $tiles]} {
    fail "no rast_tile instance in $top_netlist"
}
set edge_report [file join [file dirname $output] input_edges_${mode}_${corner}.rpt]
set channel [open $edge_report w]
puts $channel "Worst edge at each group of tile data inputs over every tile, $mode mode at $corner, in ps"
puts $channel "Read at the tile's pins with the tiles as their timing views, from $top_netlist and $top_spef."
puts $channel [format "%-10s %6s %8s %-34s %8s" inputs pins "worst" pin "over 45"]
foreach pattern {rec_* pix_* rst_n res_ready scan_in*} {
    set worst ""
    set count 0
    set over {}
    foreach tile $tiles {
        set tile_name [spef_plain_name [get_full_name $tile]]
        set pins [get_pins -quiet -filter "direction == input" [string map {[ \\[ ] \\]} $tile_name]/$pattern]
        if {![llength $pins]} {
            fail "$tile_name has no input $pattern"
        }
        foreach pin $pins {
            set slew [expr {[get_property $pin slew_max] * $to_ps}]
            if {![string is double -strict $slew] || $slew <= 0.0 || $slew > 1e9} {
                fail "no edge at [get_full_name $pin]"
            }
            incr count
            if {$slew > 45.0} {
                lappend over [format "%s %.1f" [spef_plain_name [get_full_name $pin]] $slew]
            }
            if {$worst eq "" || $slew > [lindex $worst 0]} {
                set worst [list $slew [spef_plain_name [get_full_name $pin]]]
            }
        }
    }
    lassign $worst slew pin
    puts $channel [format "%-10s %6d %8.1f %-34s %8d" $pattern $count $slew $pin [llength $over]]
    if {[llength $over]} {
        puts $channel "           over 45 ps: [join $over {, }]"
    }
    puts [format "TILE_INPUT_EDGE %s %s %s worst_ps %.1f at %s pins %d over_45_ps %d" $mode $corner $pattern $slew $pin $count [llength $over]]
}
close $channel
puts "flat_reference: tile input edges in $edge_report"
