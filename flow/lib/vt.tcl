# Threshold voltage shares

# Count the logic cells of each flavour
# Taps, fill and decap cells are left out, since they switch nothing.
proc vt_counts {} {
    global kit_vt_names
    set counts [dict create RVT 0 LVT 0 SLVT 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> suffix]} continue
        dict incr counts [dict get $kit_vt_names $suffix]
    }
    return $counts
}

# Print the shares under a label
proc print_vt_shares {label} {
    set counts [vt_counts]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set parts {}
    dict for {vt count} $counts {
        lappend parts [format "%s %.1f%% (%d)" $vt [expr {100.0 * $count / max($total, 1)}] $count]
    }
    puts "Vt shares at $label: [join $parts {, }] of $total cells"
    return $counts
}
