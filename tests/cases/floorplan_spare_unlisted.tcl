# Used spare flop left out of the list of used spares
# Fails: chains
# Levels: rast_tile haro_rast

source [file join flow $::env(BLOCK) setup.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Give the flop whose SI a flop's QN drives directly
proc next_flop {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Take the chained flop that the spare follows and the flop after it
# At the top the spare follows the APB register error_q on its leaf of apb_clk, as a metal-only
# fix of the APB block would join it. In the tile it follows a flop halfway along the flop list.
set before [$block findInst {u_apb_regs.error_q$_SDFFE_PP0P_}]
if {$before eq "NULL"} {
    set flops [scan_flops]
    set before ""
    foreach inst [lrange $flops [expr {[llength $flops] / 2}] end] {
        if {[next_flop $inst] ne ""} {
            set before $inst
            break
        }
    }
}
if {$before eq "" || [next_flop $before] eq ""} {
    error "no chained flop drives the next flop's SI directly"
}
set after [next_flop $before]

# Take a spare flop and an inverter of its cluster, the APB region's where there is one
set spare_flops [lsort [lmap inst [$block getInsts] {
    if {![string match spare_*_flop_* [$inst getName]]} continue
    $inst getName
}]]
set apb_flops [lsearch -all -inline $spare_flops spare_apb_*]
set flop_name [lindex [expr {[llength $apb_flops] ? $apb_flops : $spare_flops}] 0]
if {$flop_name eq ""} {
    error "the database has no spare flop"
}
regexp {^(spare_.*)_flop_\d+$} $flop_name -> cluster
set flop [$block findInst $flop_name]
set inverter [$block findInst ${cluster}_inv_0]
if {$inverter eq "NULL"} {
    error "cluster $cluster has no inverter"
}

# Move the spare's inputs from their ties
# CLK and SE take the chained flop's nets, and SI the net that fed the next flop.
set link [[$after findITerm SI] getNet]
foreach pin {CLK SE SI} net [list [[$before findITerm CLK] getNet] [[$before findITerm SE] getNet] $link] {
    set iterm [$flop findITerm $pin]
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
}

# Drive the next flop's SI through the spare inverter, which keeps the chain's polarity
$inverter setDoNotTouch 0
set output [odb::dbNet_create $block scan_spare_output]
[$flop findITerm QN] connect $output
set input [$inverter findITerm A]
[$input getNet] setDoNotTouch 0
$input disconnect
$input connect $output
set chain_link [odb::dbNet_create $block scan_spare_link]
[$inverter findITerm Y] connect $chain_link
[$after findITerm SI] disconnect
[$after findITerm SI] connect $chain_link
puts "Joined $flop_name after [$before getName] on [[[$before findITerm CLK] getNet] getName], and [$inverter getName] ahead of [$after getName]"

# Write the list of used spares
# CASE_LISTED names the spares listed: inverter (the bad case, with the flop left out), flop or
# both. CASE_ADD_ENTRY, INSTANCE,CELL, lists a further instance, and CASE_LIST_CHAINED set to 1
# the chained flop that the spare follows, which is not a spare.
set listed [expr {[info exists ::env(CASE_LISTED)] ? $::env(CASE_LISTED) : "inverter"}]
set entries {}
if {$listed in {flop both}} {
    lappend entries [list $flop_name "scan test register after [$before getName]"]
}
if {$listed in {inverter both}} {
    lappend entries [list [$inverter getName] "scan chain inverter after $flop_name"]
}
set lines [list "# Spare cells used by the floorplan check's case, written by floorplan_spare_unlisted.tcl" \
    "instance,cell,function,x_um,y_um"]
foreach entry $entries {
    lassign $entry name function
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lappend lines [format "%s,%s,%s,%.3f,%.3f" $name [[$inst getMaster] getName] $function \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
if {[info exists ::env(CASE_ADD_ENTRY)] && $::env(CASE_ADD_ENTRY) ne ""} {
    lappend lines "$::env(CASE_ADD_ENTRY),added by the case,0.000,0.000"
}
if {[info exists ::env(CASE_LIST_CHAINED)] && $::env(CASE_LIST_CHAINED) eq "1"} {
    lappend lines "[$before getName],[[$before getMaster] getName],chained flop listed by the case,0.000,0.000"
}
set channel [open $::env(CASE_SPARES) w]
puts $channel [join $lines "\n"]
close $channel
puts "Listed [join [lmap line [lrange $lines 2 end] { lindex [split $line ,] 0 }] {, }] in $::env(CASE_SPARES)"

# Name what the case chose, for the messages that the check must give
if {[info exists ::env(CASE_FACTS)] && $::env(CASE_FACTS) ne ""} {
    set channel [open $::env(CASE_FACTS) w]
    puts $channel "flop $flop_name\ninverter [$inverter getName]\nchained [$before getName]"
    close $channel
}
write_db $::env(CASE_DB)
