# SPEF against its netlist

# Give a name without the escapes of the SPEF and the timer
proc spef_plain_name {name} {
    string map {\\ ""} $name
}

# Compare a SPEF with the linked netlist, by content
# PREFIX is the hierarchical name of the instance that the SPEF describes, with its trailing
# slash, or empty for the linked top. Every net of the SPEF must exist with exactly the pins and
# cells that the SPEF names, and every net of the netlist with two or more connections must be in
# the SPEF. Returns the number of nets compared and a list of the differences found.
proc spef_match {spef design prefix} {
    set channel [open $spef]
    set text [read $channel]
    close $channel

    # Check the design name
    if {![regexp -line {^\*DESIGN\s+"([^"]*)"} [string range $text 0 2000] -> spef_design]} {
        return [list 0 [list "$spef has no *DESIGN line"]]
    }
    if {$spef_design ne $design} {
        return [list 0 [list "$spef is a SPEF of $spef_design, not of $design"]]
    }

    # Read the name map
    set names {}
    foreach {match index name} [regexp -all -inline -line {^\*([0-9]+)\s+(\S+)\s*$} $text] {
        dict set names "*$index" [spef_plain_name $name]
    }

    # Read each net's connections
    # The lines of a net's *CONN section are the only ones that begin with *P or *I.
    set spef_nets {}
    set differences {}
    set net ""
    foreach line [regexp -all -inline -line {^\*(?:D_NET|R_NET|P|I)\s.*$} $text] {
        set fields [regexp -all -inline {\S+} $line]
        set kind [lindex $fields 0]
        if {$kind eq "*R_NET"} {
            return [list 0 [list "$spef holds a reduced net, [lindex $fields 1], which this check does not read"]]
        }
        if {$kind eq "*D_NET"} {
            set net [spef_name $names [lindex $fields 1]]
            if {[dict exists $spef_nets $net]} {
                lappend differences "net $net is twice in the SPEF"
            }
            dict set spef_nets $net {}
            continue
        }
        if {$net eq ""} {
            return [list 0 [list "$spef has a connection before its first net: $line"]]
        }
        if {$kind eq "*P"} {
            dict lappend spef_nets $net "port [spef_name $names [lindex $fields 1]]"
        } else {
            set pin [lindex $fields 1]
            set split [string last : $pin]
            set instance [spef_name $names [string range $pin 0 [expr {$split - 1}]]]
            set cell_field [lsearch -exact $fields *D]
            set cell [expr {$cell_field < 0 ? "" : [lindex $fields $cell_field+1]}]
            dict lappend spef_nets $net "$instance:[string range $pin [expr {$split + 1}] end] $cell"
        }
    }
    unset text
    if {![dict size $spef_nets]} {
        return [list 0 [list "$spef holds no net"]]
    }

    # Read the netlist below the prefix
    set pattern [string map {[ \\[ ] \\]} $prefix]*
    set cells {}
    foreach cell [get_cells -quiet $pattern] {
        dict set cells [string range [spef_plain_name [get_full_name $cell]] [string length $prefix] end] \
            [get_property $cell ref_name]
    }
    set ports {}
    if {$prefix eq ""} {
        foreach port [get_ports *] {
            dict set ports [spef_plain_name [get_full_name $port]] 1
        }
    } else {
        foreach pin [get_pins -quiet $pattern] {
            dict set ports [string range [spef_plain_name [get_full_name $pin]] [string length $prefix] end] 1
        }
    }
    set netlist_nets {}
    foreach net_object [get_nets -quiet $pattern] {
        set net [string range [spef_plain_name [get_full_name $net_object]] [string length $prefix] end]
        set connections {}
        foreach pin [get_pins -quiet -of_objects $net_object] {
            set name [string range [spef_plain_name [get_full_name $pin]] [string length $prefix] end]
            set split [string last / $name]
            set instance [string range $name 0 [expr {$split - 1}]]
            lappend connections "$instance:[string range $name [expr {$split + 1}] end] [dict get $cells $instance]"
        }
        # Below a prefix a port's net carries the port's name, since the hierarchical pin is no
        # pin of the net inside.
        if {$prefix eq ""} {
            foreach port [get_ports -quiet -of_objects $net_object] {
                lappend connections "port [spef_plain_name [get_full_name $port]]"
            }
        } elseif {[dict exists $ports $net]} {
            lappend connections "port $net"
        }
        dict set netlist_nets $net $connections
    }

    # Compare both ways
    dict for {net connections} $spef_nets {
        if {![dict exists $netlist_nets $net]} {
            lappend differences "net $net of the SPEF is not in the netlist"
            continue
        }
        set netlist_connections [dict get $netlist_nets $net]
        if {[lsort $connections] eq [lsort $netlist_connections]} {
            continue
        }
        foreach connection $connections {
            if {$connection ni $netlist_connections} {
                lappend differences "net $net: the SPEF connects [spef_connection $connection], the netlist does not"
            }
        }
        foreach connection $netlist_connections {
            if {$connection ni $connections} {
                lappend differences "net $net: the netlist connects [spef_connection $connection], the SPEF does not"
            }
        }
    }
    dict for {net connections} $netlist_nets {
        if {[llength $connections] >= 2 && ![dict exists $spef_nets $net]} {
            lappend differences "net $net of the netlist, with [llength $connections] connections, is not in the SPEF"
        }
    }
    return [list [dict size $spef_nets] $differences]
}

# Give a SPEF name with its map index resolved
proc spef_name {names name} {
    if {[dict exists $names $name]} {
        return [dict get $names $name]
    }
    spef_plain_name $name
}

# Give a connection as the differences name it
proc spef_connection {connection} {
    lassign $connection pin cell
    expr {$cell eq "" ? $pin : "$pin ($cell)"}
}

# Stop unless a SPEF matches the linked netlist
# FAIL is the caller's procedure that stops with a reason.
proc require_spef_match {spef design prefix what} {
    lassign [spef_match $spef $design $prefix] count differences
    if {$count == 0} {
        fail [lindex $differences 0]
    }
    if {[llength $differences] == 1} {
        fail "$spef does not match $what: [lindex $differences 0]"
    }
    if {[llength $differences]} {
        fail "$spef does not match $what: [llength $differences] differences, first: [lindex $differences 0]"
    }
    return $count
}
