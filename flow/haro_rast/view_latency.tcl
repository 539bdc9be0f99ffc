# Clock latency of a block's timing view

# Read the clock latency tables of a view's clock pin
# The view gives the earliest and the latest register behind the pin (min_clock_tree_path and
# max_clock_tree_path), without derates, against the slew at the pin. The result holds early
# and late, each as a list of the slew index and the values.
proc read_view_latency {lib_file clock_pin} {
    set channel [open $lib_file r]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$clock_pin\")" $text]
    if {$start < 0} {
        error "$lib_file has no pin $clock_pin"
    }
    set end [string first {pin("} $text [expr {$start + 1}]]
    set pin_text [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    set tables {}
    foreach {kind key} {min_clock_tree_path early max_clock_tree_path late} {
        set table_pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
        if {![regexp $table_pattern $pin_text -> template values]} {
            error "$lib_file gives no $kind on $clock_pin"
        }
        set index_pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
        if {![regexp $index_pattern $text -> index]} {
            error "$lib_file has no index for $template"
        }
        dict set tables $key [list [split $index ,] [split $values ,]]
    }
    return $tables
}

# Look up early or late latency at one slew, linear between the index points
proc view_latency {tables key slew} {
    lassign [dict get $tables $key] index values
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}
