# Spare cell list

set block_name $::env(BLOCK)
source [file join flow $block_name setup.tcl]
source [file join flow lib spares.tcl]
read_db $::env(CHECK_DB)

# Map each cell of the cluster to its kind
set kinds [dict create]
foreach {kind cell count} $spare_cluster {
    dict set kinds $cell$spare_vt_suffix $kind
}

# List the spares with their place and state
# A spare is free while its inputs are on its cluster's ties and no output drives a net;
# anything else means that a fix has used it.
set lines [list "# Spare cells of $block_name, written by make spares from [file tail $::env(CHECK_DB)]" \
    "level,instance,kind,cell,x_um,y_um,orient,state"]
set counts [dict create]
set used 0
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [[ord::get_db_block] getInsts]] {
    if {![string match spare_* [$inst getName]]} continue
    set cell [[$inst getMaster] getName]
    if {![dict exists $kinds $cell]} {
        puts "spares: FAIL [$inst getName] is a $cell, which no cluster holds"
        exit 1
    }
    set kind [dict get $kinds $cell]
    set state free
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && $net ne "NULL" && $kind ne "tie_lo"} {
            set state used
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_lo_*_net [$net getName]])} {
            set state used
        }
    }
    if {$state eq "used"} {
        incr used
    }
    lassign [$inst getLocation] x y
    lappend lines [format "%s,%s,%s,%s,%.3f,%.3f,%s,%s" $block_name [$inst getName] $kind $cell \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient] $state]
    dict incr counts $kind
}
if {![dict size $counts]} {
    puts "spares: FAIL no spare cell in $::env(CHECK_DB)"
    exit 1
}

# Write the list and the counts
set out [open $::env(SPARE_LIST) w]
puts $out [join $lines "\n"]
close $out
set total [tcl::mathop::+ {*}[dict values $counts]]
set parts {}
foreach {kind cell count} $spare_cluster {
    if {[dict exists $counts $kind]} {
        lappend parts "$kind [dict get $counts $kind]"
    }
}
puts "spares: $block_name holds $total spare cells ($used used): [join $parts {, }]"
puts "spares: list in $::env(SPARE_LIST)"
