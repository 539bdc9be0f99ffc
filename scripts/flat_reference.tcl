# Top constraints for flat timing

# Stop with a reason
proc fail {reason} {
    puts "flat_reference: FAIL $reason"
    exit 1
}

# Read the settings
# FLAT_MODE is func or shift and FLAT_CORNER SS or FF. The top is read as its sign-off reads
# it, with the tiles as their timing views of the corner, and the constraints are written with
# every value resolved to FLAT_TOP_SDC.
foreach name {MODE CORNER TOP_NETLIST TOP_SPEF TILE_LIB TOP_SDC} {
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
set mode_sdc constraints/haro_rast/$mode.sdc
source [file join flow lib kit.tcl]
source [file join scripts spef_match.tcl]

# Stop on a missing input
foreach input [list $top_netlist $top_spef $tile_lib $mode_sdc] {
    if {![file isfile $input]} {
        fail "missing input $input"
    }
}

# Read the cells, the SRAM and the tile's view of the corner
puts "flat_reference: $mode at $corner from $mode_sdc"
foreach lib [kit_liberty $corner {RVT LVT SLVT}] {
    read_liberty $lib
}
read_liberty [file join $kit_lib_dir fakeram_256x128.lib]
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
