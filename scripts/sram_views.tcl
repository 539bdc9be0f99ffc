# SRAM views of a design

# List the SRAM masters that a netlist or DEF instantiates
# Every SRAM of the kit is named fakeram*, so the masters are read from the file itself, where
# each instance line opens with its master (Verilog) or gives it after the instance name (DEF).
# A word fakeram* that is no master of the kit stops the caller at its view.
proc sram_masters {design_file} {
    set channel [open $design_file]
    set text [read $channel]
    close $channel
    set masters {}
    set start 0
    while {[set start [string first fakeram $text $start]] >= 0} {
        set before [string index $text [expr {$start - 1}]]
        if {$start == 0 || [string is space $before]} {
            regexp {^\w+} [string range $text $start [expr {$start + 255}]] master
            dict set masters $master 1
        }
        incr start 7
    }
    lsort [dict keys $masters]
}

# List the kit's Liberty (lib) or LEF (lef) view of each SRAM master of a design
proc sram_views {design_file kind} {
    global kit_lib_dir kit_lef_dir
    set views {}
    foreach master [sram_masters $design_file] {
        set view [expr {$kind eq "lef" ? [file join $kit_lef_dir $master.lef] : [file join $kit_lib_dir $master.lib]}]
        if {![file isfile $view]} {
            error "$design_file places $master, which has no $kind view in the kit ($view)"
        }
        lappend views $view
    }
    return $views
}
