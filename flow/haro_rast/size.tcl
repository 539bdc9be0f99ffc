# Top power sizing

source [file join flow $::env(BLOCK) setup.tcl]
source [file join flow lib recover.tcl]
source [file join flow lib size.tcl]
source [file join flow lib held_slew.tcl]
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set rcx_rules [file join $kit_platform rcx_patterns.rules]
set report_dir [file join $::env(STAGE_DIR) reports]
file mkdir $report_dir

# Time the recovered top on extracted wires
read_constraints_extracted $func_sdc $rcx_rules
set leakage [recover_leakage TT $flow_vts]
set before [recover_figures $leakage]
set area_before [size_cell_area]
print_vt_shares "sizing start"

# Set the floors
# The margins are those of the Vt recovery, which keep the paths into and out of the tiles
# clear of what flat timing reads. The data slew is held 20 ps under the 160 ps limit, for
# sign-off's extraction.
set setup_margin 45
set hold_margin 10
set slew_limit 140
set floors [recover_floors $before $setup_margin $hold_margin]

# Tell whether a net reaches a tile or an SRAM
proc drives_macro {net} {
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] eq "BLOCK"} {
            return 1
        }
    }
    return 0
}

# Keep the candidates far from both floors, off the clock nets and off the macro inputs
# A resized cell's nets lose their wires and are routed again, which moves every path through
# them, not only the cell's own. Sizing every cell that held its floors on the routed wires
# resized 6,720 cells and left 4.8 ps of hold at FF, as registers' clock leaves were routed
# again without the tree's rule; taking cells whose own pins had 100 ps of setup still lost
# 4.4 ps of setup on the paths that share their nets. So every pin on every net of a candidate
# must keep 100 ps of setup, 30 ps of hold and a slew of at most 100 ps, and registers and
# the drivers of tile and SRAM pins keep their size: a smaller driver of a tile's rec_bank read
# 46.7 ps once routed again, over the 45 ps that the layout's copy of the tile's views asks.
proc net_is_roomy {net setup_room hold_room slew_room} {
    if {[$net getSigType] eq "CLOCK"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            return 0
        }
        set pin [sta::db_to_sta_pin $iterm]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {($setup ne "INF" && $setup < $setup_room) || ($hold ne "INF" && $hold < $hold_room)} {
            return 0
        }
        if {[get_property $pin slew_max] > $slew_room} {
            return 0
        }
    }
    return 1
}

proc roomy_candidates {candidates setup_room hold_room slew_room} {
    set kept {}
    set verdicts [dict create]
    foreach candidate $candidates {
        set inst [lindex $candidate 2]
        set roomy 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[get_property [get_property [sta::db_to_sta_pin $iterm] liberty_port] is_clock]} {
                set roomy 0
                break
            }
            set name [$net getName]
            if {![dict exists $verdicts $name]} {
                dict set verdicts $name [net_is_roomy $net $setup_room $hold_room $slew_room]
            }
            if {![dict get $verdicts $name]} {
                set roomy 0
                break
            }
        }
        if {$roomy} {
            lappend kept $candidate
        }
    }
    puts "Sizing: [llength $kept] of [llength $candidates] candidates with $setup_room ps of setup, $hold_room ps of hold and at most $slew_room ps of slew on every net"
    return $kept
}

# Give the cells with the largest saving the next smaller drive, once
# Every net routed again moves the coupling on its neighbours: 4,700 resized cells on 7,400
# nets moved the fast corner's hold by 3 ps on paths that no resized cell touched, and one
# neighbour's slew over the limit. The top's own cells draw little, so one batch of the 600
# cells with the largest input saving is resized, which keeps the nets routed again few.
set batch_size 600
set candidates [lrange [roomy_candidates [size_candidates] 100 30 100] 0 [expr {$batch_size - 1}]]
set resized [size_pass "top" $candidates $floors $slew_limit $batch_size]

# Give the hold buffers on slow paths the cell that splits setup and hold best
# Hold repair puts its buffers at the registers' inputs, where every path into the pin passes
# them: on the first top of this release an RVT BUFx2 of 29 ps before u_splat_in.list_bin[22]
# left splat_in_valid's path at +34.9 ps in sign-off. A hold buffer whose output has less setup
# than the target takes, among the buffers no wider than it, the cell whose smaller margin over
# the two targets is largest.
proc split_hold_buffers {setup_target hold_target} {
    set masters [size_buffer_masters]
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]] || ![string match BUFx* [[$inst getMaster] getName]]} continue
        set pin [get_pins [$inst getName]/Y]
        if {[get_property $pin slack_max] >= $setup_target} continue
        set kept [$inst getMaster]
        set best [size_split_buffer $inst $masters $setup_target $hold_target 1]
        if {$best ne $kept} {
            lappend changed $inst
            puts [format "Hold buffers: %s from %s to %s, setup %.1f ps and hold %.1f ps at its output" [$inst getName] \
                [$kept getName] [$best getName] [get_property $pin slack_max] [get_property $pin slack_min]]
        }
    }
    puts "Hold buffers: [llength $changed] resized on paths under $setup_target ps of setup"
    return $changed
}
lappend resized {*}[split_hold_buffers 50 14]

# Strengthen the scan enable's drivers where sign-off would read a slow edge
# The timer reads no slew on the held tree. On a routed top of this release a BUFx2 left by
# setup repair drove the enable of eight loads 46 um up the collector's column at 160.6 ps in
# sign-off, over the 160 ps limit, so the tree is held 25 ps under it.
lappend resized {*}[held_slew_repair $scan_enable 0 135]
set resized [lsort -unique $resized]

# Legalize and route the changed nets again
set violations [size_route_changes $resized [file join $report_dir size_drc.rpt]]
global_connect

# Extract again and compare
extract_parasitics -for_timing -ext_model_file $rcx_rules
set after [recover_figures $leakage]
print_vt_shares "sizing end"
recover_print_table $before $after TT
puts [format "Cell area: %.1f um2 before, %.1f um2 after sizing, %d cells resized" $area_before [size_cell_area] [llength $resized]]
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Stop on a miss, or write the database
# Routing the changed nets again moves the coupling on their neighbours, which took 1.9 ps off
# the worst setup path by the layout's timer, a path into a tile that no resized cell touches,
# so setup and hold may fall by 3 ps here; sign-off judges the margins.
set tolerance 3.0
set slvt_limit 32
set rvt_floor 35
size_check $before $after $floors $tolerance $violations $slvt_limit $rvt_floor
write_db $::env(STAGE_OUTPUT)
