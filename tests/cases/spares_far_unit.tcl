# Spare clusters near the APB block removed
# Fails: unit apb

source [file join flow haro_rast setup.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Find the APB block's centre
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {![string match u_apb_regs* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {![llength $xs]} {
    error "the database has no cell of the APB block"
}
set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

# Remove every spare within 60 um of it, so that the nearest stands about as far as in release 2.1
# The spares and their ties are dont_touch, which is lifted for the edit.
set reach [ord::microns_to_dbu 60.0]
set removed {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $centre_x) + abs($y - $centre_y) > $reach} continue
    regexp {^spare_(.+?_\d+_\d+)_} [$inst getName] -> cluster
    if {$cluster ni $removed} {
        lappend removed $cluster
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
if {![llength $removed]} {
    error "no spare stands within 60 um of the APB block"
}
puts "Removed the spares of [join $removed {, }] near the APB block"
write_db $::env(CASE_DB)
