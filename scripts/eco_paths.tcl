# Timing of a metal-only change's paths

proc fail {reason} {
    puts "eco_paths: FAIL $reason"
    exit 1
}

# Read the settings
# ECO_PATHS_NETS lists the changed nets, ECO_PATHS_LEAF the clock leaf whose flops are timed
# for hold. Each run reads one mode and one corner, as sign-off times them.
foreach name {MODE CORNER NETLIST SDC SPEF TILE_LIB NETS LEAF REPORT} {
    if {![info exists ::env(ECO_PATHS_$name)] || $::env(ECO_PATHS_$name) eq ""} {
        fail "ECO_PATHS_$name is not set"
    }
}
set mode $::env(ECO_PATHS_MODE)
set corner $::env(ECO_PATHS_CORNER)
source [file join flow lib kit.tcl]
source [file join scripts spef_match.tcl]
set libs [concat [kit_liberty $corner {RVT LVT SLVT}] [list [file join $kit_lib_dir fakeram_256x128.lib] $::env(ECO_PATHS_TILE_LIB)]]
foreach input [concat $libs [list $::env(ECO_PATHS_NETLIST) $::env(ECO_PATHS_SDC) $::env(ECO_PATHS_SPEF) $::env(ECO_PATHS_NETS)]] {
    if {![file isfile $input]} {
        fail "$mode $corner: missing input $input"
    }
}

# Read the design, its parasitics and the mode's constraints after the clock tree
puts "eco_paths: $mode $corner from $::env(ECO_PATHS_NETLIST) and $::env(ECO_PATHS_SPEF)"
foreach lib $libs {
    read_liberty $lib
}
read_verilog $::env(ECO_PATHS_NETLIST)
link_design haro_rast
require_spef_match $::env(ECO_PATHS_SPEF) haro_rast "" $::env(ECO_PATHS_NETLIST)
read_spef $::env(ECO_PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_PATHS_SDC)
set_propagated_clock [all_clocks]

# Give the worst path of one kind through a net or to a pin as {slack endpoint}
proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set out [open $::env(ECO_PATHS_REPORT) w]
puts $out "kind,object,setup_slack_ps,setup_endpoint,hold_slack_ps,hold_endpoint"

# Time every path through each changed net
# The ties' nets carry no path and are left out.
set handle [open $::env(ECO_PATHS_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
foreach name $names {
    if {$name eq "" || [string match spare_*_tie_*_net $name]} continue
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        fail "$mode $corner: changed net $name is not in the netlist"
    }
    set setup [worst max -through $net]
    set hold [worst min -through $net]
    set fields {}
    foreach path [list $setup $hold] {
        lappend fields [expr {[llength $path] ? [format %.1f [lindex $path 0]] : ""}] [lindex $path 1]
    }
    puts $out "net,$name,[join $fields ,]"
    if {[llength $setup] && [llength $hold]} {
        puts [format "eco_paths: %s %s net %s: setup %.1f ps at %s, hold %.1f ps at %s" $mode $corner $name \
            [lindex $setup 0] [lindex $setup 1] [lindex $hold 0] [lindex $hold 1]]
    } else {
        puts "eco_paths: $mode $corner net $name: no timed path"
    }
}

# Time hold into every flop of the clock leaf
set leaf [get_nets -quiet $::env(ECO_PATHS_LEAF)]
if {![llength $leaf]} {
    fail "$mode $corner: clock leaf $::env(ECO_PATHS_LEAF) is not in the netlist"
}
set flops 0
set worst_hold {}
foreach pin [get_pins -of_objects $leaf -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    set data [get_pins -quiet -of_objects $inst -filter "direction == input && name != CLK"]
    set hold [worst min -to $data]
    if {![llength $hold]} continue
    incr flops
    puts $out "leaf_flop,[get_full_name $inst],,,[format %.1f [lindex $hold 0]],[lindex $hold 1]"
    if {![llength $worst_hold] || [lindex $hold 0] < [lindex $worst_hold 0]} {
        set worst_hold $hold
    }
}
close $out
if {!$flops} {
    fail "$mode $corner: no flop on $::env(ECO_PATHS_LEAF) has a timed hold path"
}
puts [format "eco_paths: %s %s hold into the %d flops of %s: worst %.1f ps at %s" $mode $corner $flops \
    $::env(ECO_PATHS_LEAF) [lindex $worst_hold 0] [lindex $worst_hold 1]]
puts "eco_paths: report in $::env(ECO_PATHS_REPORT)"
