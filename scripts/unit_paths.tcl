# Worst setup path of each unit

source [file join flow $::env(BLOCK) setup.tcl]
read_db $::env(CHECK_DB)
read_constraints $func_sdc
if {[info exists ::env(CHECK_PROPAGATED)] && $::env(CHECK_PROPAGATED)} {
    set ::clock_tree_built 1
    read_constraints $func_sdc
    set_propagated_clock [all_clocks]
}
estimate_parasitics $::env(CHECK_ESTIMATE)

# Units by the endpoints' instance names
# A group named from: takes the paths that start at the group's pins instead.
set units(rast_tile) {
    broadcast {to u_broadcast.*}
    planes {to u_plane_*}
    reciprocal {to u_recip.*}
    intersection {to u_intersect.*}
    squares {to u_radius.*}
    gaussian {to u_gauss.*}
    alpha {to u_alpha.*}
    delay_line {to u_delay.*}
    depth {to u_depth.*}
    transmittance {to u_transmit.*}
    weights {to u_composite.*}
    results {to u_result.*}
    output_ports {outputs}
}
set units(haro_rast) {
    splat_input {to u_splat_in.*}
    scheduler {to u_bin_sched.*}
    feeder {to u_rec_feed.*}
    channel_stage {to u_channel_stage.*}
    broadcast_to_tiles {tiles rec_*}
    status_from_tiles {from_tiles grp_*}
    results_from_tiles {from_tiles res_*}
    collector {to u_res_collect.*}
    output {to u_res_out.*}
    sram_reads {from_srams}
    apb {to u_apb_regs.*}
    output_ports {outputs}
}

# Count a path's cells by Vt and drive
proc path_cells {path_end} {
    set vts {R 0 L 0 SL 0}
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [get_property $pin instance]
        if {$inst eq ""} continue
        set master [get_property $inst ref_name]
        if {![regexp {^(\w+?)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} continue
        dict incr vts $vt
        lappend cells $base
    }
    return [list $vts $cells]
}

# Endpoints of a group
proc group_paths {kind pattern} {
    set options {-path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack}
    switch $kind {
        to {
            set cells [get_cells -quiet -hierarchical $pattern]
            if {$cells eq ""} { return {} }
            return [find_timing_paths -to $cells {*}$options]
        }
        tiles {
            set pins [get_pins -quiet tile*/$pattern]
            if {$pins eq ""} { return {} }
            return [find_timing_paths -to $pins {*}$options]
        }
        from_tiles {
            set pins [get_pins -quiet tile*/$pattern]
            if {$pins eq ""} { return {} }
            return [find_timing_paths -from $pins {*}$options]
        }
        from_srams {
            set srams [get_cells -quiet -hierarchical * -filter "ref_name == fakeram_256x128"]
            if {$srams eq ""} { return {} }
            return [find_timing_paths -from $srams {*}$options]
        }
        outputs {
            return [find_timing_paths -to [all_outputs] {*}$options]
        }
    }
    return {}
}

# Report each unit's worst path
set missing 0
puts [format "%-20s %9s  %-5s %-5s %-5s %-40s %s" unit slack RVT LVT SLVT startpoint endpoint]
foreach {unit spec} $units($::env(BLOCK)) {
    lassign $spec kind pattern
    set paths [group_paths $kind $pattern]
    if {$paths eq ""} {
        puts "unit_paths: FAIL no timed path found for $unit ($spec)"
        incr missing
        continue
    }
    set path_end [lindex $paths 0]
    lassign [path_cells $path_end] vts cells
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts [format "%-20s %9.1f  %-5d %-5d %-5d %-40s %s" $unit [get_property $path_end slack] \
        [dict get $vts R] [dict get $vts L] [dict get $vts SL] $start $end]
    puts [format "%-20s cells: %s" "" [join $cells " "]]
}
if {$missing > 0} {
    error "unit_paths: $missing units without a timed path"
}
puts "unit_paths: done"
