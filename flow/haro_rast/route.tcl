# Top routing

source [file join flow $::env(BLOCK) setup.tcl]
source [file join flow lib reports.tcl]
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Free the tiles' buses and the nets behind their repeaters of their layer range
# Over the tiles only M6 and M7 are open anyway, and beside the array the results' vertical
# runs down to the collector need M3 and M5 as well.
set signal_nets [lmap net [[ord::get_db_block] getNets] { if {[$net isSpecial]} continue else { $net getName } }]
set_net_routing -reset [get_nets $signal_nets]
set report_dir [file join $::env(STAGE_DIR) reports]
file mkdir $report_dir
set output_root [file rootname $::env(STAGE_OUTPUT)]
set rcx_rules [file join $kit_platform rcx_patterns.rules]
# Hold margin on the global routes
# At 10 ps the routed top read +11.7 ps at FF in sign-off, on a scan path inside the channel
# stage, under release 2.3's +14.8 ps less the 2 ps that the power release may give up (run
# haro_rast-45).
set hold_margin 14

# Route globally and read the congestion
# Congestion is accepted here so that the report and the database are written; the overflow
# then stops the stage below.
with_output_to_variable text {
    global_route -allow_congestion -congestion_report_file [file join $report_dir congestion.rpt] -verbose
}
puts $text
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> horizontal vertical overflow]} {
    error "global routing printed no congestion total"
}
puts "Global route overflow: $overflow tracks (at most $horizontal horizontal and $vertical vertical on one gcell edge)"
write_guides [file join $report_dir global.guide]
report_band_usage "global route" [file join $report_dir global.guide]

# Repair timing on the global routes
# The clock tree stays where it stands; logic that the repair builds in a channel is moved out,
# and a repair that only sizes, buffers and swaps pins wins back what that costs. The repair
# sizes first and then buffers, without rebuilding logic: at 0.833 ns a full repair twice
# reached its margin by sizing, went on to rebuild logic, and was taken back whole when timed
# in full (-82 ps left on a broadcast bit into tile 3).
estimate_parasitics -global_routing
report_corner_slack "global route"
global_route -start_incremental
repair_timing -setup -setup_margin 10 -sequence {size swap vt_swap}
repair_timing -setup -setup_margin 10 -sequence {size buffer swap vt_swap}
repair_timing -hold -hold_margin $hold_margin
if {[clear_channels]} {
    detailed_placement
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 10 -sequence {size buffer swap}
    repair_timing -hold -hold_margin $hold_margin
    clear_channels
}

detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
report_corner_slack "global route repair"
report_clock_tree "global route repair"
report_tile_clocks "global route repair"
print_vt_shares "global route"
write_db ${output_root}_global.odb

# Go on to detailed routing only without overflow and with timing nearly met
# A miss of 2% of the period is left to the repair on extracted wires.
set setup_slack [worst_slack -max]
if {$overflow > 0} {
    error "global route overflows by $overflow tracks, see [file join $report_dir congestion.rpt]"
}
if {$setup_slack < -20} {
    error [format "setup misses by %.1f ps on the global routes" $setup_slack]
}

# Route in detail
detailed_route -output_drc [file join $report_dir route_drc.rpt] -verbose 1
set violations [detailed_route_num_drvs]
puts "Detailed route: $violations violations left by the router"

# Repair timing on extracted wires
# Each round routes again and extracts, so the hold margin is met on the real wires. The
# setup margin keeps the result paths from the western tiles, which lost over 100 ps from
# global to detailed routing, well clear of the recovery stage's floor. The constraints are
# read again on the extracted wires first, so that the budgets count from the routed mean.
read_constraints_extracted $func_sdc $rcx_rules
repair_routed_timing -setup_margin 40 -hold_margin $hold_margin -extract_args [list -ext_model_file $rcx_rules]

# Trim the tiles' clocks on extracted wires
# At placement the estimate of each tile's clock against the top's registers lay 3 to 14 ps from
# what sign-off's parasitics give, so on the routed layout each tile's buffer, and its feed where it
# or relay has one, takes the size that brings the tile nearest its aim on extracted wires. The aim is the
# tile's latest register 25 ps after the top's mean late arrival. On release 2.4's first routed top
# this estimate lay 0 to 2.5 ps above the offset of each tile's registers' mean that the flat clock
# alignment measures with sign-off's parasitics at SS, and the fast corner read each tile 3.4 to
# 10.3 ps earlier than the slow one: with an aim of 21 ps the tiles sat at -8.3 to +4.1 ps at SS and
# three of them beyond -10 ps at FF. Aimed 4 ps later, both corners fall near the middle of the
# 10 ps window. Buffers down to BUFx2 are offered, since tile 6's slowest pair left it 8.7 ps early.
# The changed cells, held in place since the clock tree, are legalized again, and they and any cell
# that legalization moves are routed again.
source [file join flow haro_rast view_latency.tcl]
set tile_view [read_view_latency [file join $tile_view_dir ${tile_master}_ss.lib] core_clk]
set trim_aim 25.0
set trim_tolerance 1.5

# Give a tile's aim
# A part's settings may aim each tile apart, in tile_trim_aims, at the middle of its own SS and FF
# offsets; the others take trim_aim.
proc tile_trim_aim {tile} {
    global trim_aim tile_trim_aims
    if {[info exists tile_trim_aims] && [dict exists $tile_trim_aims $tile]} {
        return [dict get $tile_trim_aims $tile]
    }
    return $trim_aim
}
set block_db [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $rcx_rules

# Give the top's registers' mean late arrival and each tile's latest register against it
proc tile_clock_offsets {} {
    global tile_view tile_master
    set block_db [ord::get_db_block]
    set arrivals {}
    foreach inst [$block_db getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] || [string match spare_* [$inst getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set arrival [get_property [get_pins [$clock_pin getName]] arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend arrivals $arrival
        }
    }
    set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set offsets {}
    foreach inst [$block_db getInsts] {
        if {[[$inst getMaster] getName] ne $tile_master} continue
        set pin [get_pins "[$inst getName]/core_clk"]
        set latest [expr {[get_property $pin arrival_max_rise] + 1.05 * [view_latency $tile_view late [get_property $pin slew_max_rise]]}]
        dict set offsets [$inst getName] [expr {$latest - $top_mean}]
    }
    return $offsets
}

# Give the driver of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Give the buffer and feed sizes that bring a tile nearest its aim, with that error
proc trim_sizes {tile buffer feed error {names {}}} {
    global sizes trim_feed_bar
    set choices [expr {[llength $names] ? [lmap name $names { [ord::get_db] findMaster $name }] : $sizes}]
    set feed_choices [lmap master $choices { if {[$master getName] in $trim_feed_bar} continue else { set master } }]
    set best [list [$buffer getMaster] [expr {$feed ne "NULL" ? [$feed getMaster] : "NULL"}]]
    set best_error $error
    foreach buffer_master $choices {
        foreach feed_master [expr {$feed ne "NULL" ? $feed_choices : [list NULL]}] {
            $buffer swapMaster $buffer_master
            if {$feed ne "NULL"} {
                $feed swapMaster $feed_master
            }
            set trial [expr {[dict get [tile_clock_offsets] $tile] - [tile_trim_aim $tile]}]
            if {abs($trial) < abs($best_error)} {
                set best_error $trial
                set best [list $buffer_master $feed_master]
            }
        }
    }
    list [lrange $best 0 [expr {$feed ne "NULL" ? 1 : 0}]] $best_error
}

set sizes [lmap name {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} { [ord::get_db] findMaster $name }]

# Trim and route again, round by round
# A part's settings may ask for more than one round: a delay buffer inserted in the first round is
# timed on estimated wires, and once routed it can leave its tile several ps off the aim.
for {set round 1} {$round <= $trim_rounds} {incr round} {
    set offsets [tile_clock_offsets]
    set changed {}
    foreach tile [dict keys $offsets] {
        set error [expr {[dict get $offsets $tile] - [tile_trim_aim $tile]}]
        set buffer [net_driver [[[$block_db findInst $tile] findITerm core_clk] getNet]]
        set feed NULL
        if {$buffer ne "NULL"} {
            set feed [net_driver [[$buffer findITerm A] getNet]]
            if {$feed ne "NULL" && ![string match tile_clock_* [$feed getName]]} {
                set feed NULL
            }
        }
        if {abs($error) <= $trim_tolerance || $buffer eq "NULL" || ![string match tile_clock_buffer_* [$buffer getName]]} {
            puts [format "Tile clocks on extracted wires: %s latest register %+.1f ps from the aim, kept" $tile $error]
            continue
        }
        set cells [list $buffer]
        if {$feed ne "NULL"} {
            lappend cells $feed
        }
        lassign [trim_sizes $tile $buffer $feed $error] best best_error
        foreach cell $cells master $best {
            if {[$cell getMaster] ne $master} {
                $cell swapMaster $master
            }
            lappend changed $cell
        }

        # Delay a tile that its slowest sizes leave early by a buffer ahead of its own
        # The trim's weakest buffer slows a tile more at SS than at FF: tile 6, left 13 ps early at
        # the aim of 25 ps, took a BUFx2 that put it +3.5 ps from the top's registers at SS and
        # -14.2 ps at FF. A buffer stage slows both corners as the tree does, so a tile whose best
        # size is BUFx2 keeps BUFx4f or stronger and a BUFx4f ahead of it takes the delay.
        if {[[$buffer getMaster] getName] eq "BUFx2_ASAP7_75t_L" && [$block_db findInst "tile_clock_delay_[$buffer getName]"] eq "NULL"} {
            $buffer swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
            set input [[$buffer findITerm A] getNet]
            set delay [odb::dbInst_create $block_db [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] "tile_clock_delay_[$buffer getName]"]
            set delayed [odb::dbNet_create $block_db "tile_clock_delayed_[$buffer getName]"]
            $delayed setSigType CLOCK
            lassign [$buffer getLocation] x y
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            [$delay findITerm A] connect $input
            [$delay findITerm Y] connect $delayed
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $delayed
            global_connect
            estimate_parasitics -placement
            extract_parasitics -for_timing -ext_model_file $rcx_rules
            lassign [trim_sizes $tile $buffer $feed [expr {[dict get [tile_clock_offsets] $tile] - [tile_trim_aim $tile]}] {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}] best best_error
            foreach cell $cells master $best {
                if {[$cell getMaster] ne $master} {
                    $cell swapMaster $master
                }
            }
            lappend changed $delay
            puts [format "Tile clocks on extracted wires: %s delayed by %s ahead of its buffer, %+.1f ps from the aim" $tile [$delay getName] $best_error]
        }
        puts [format "Tile clocks on extracted wires: %s latest register %+.1f ps from the aim, %+.1f ps with %s" $tile $error \
            $best_error [join [lmap cell $cells { [$cell getMaster] getName }] { and }]]
    }

    # Route the changed cells again
    if {[llength $changed]} {
        set places [dict create]
        foreach inst [$block_db getInsts] {
            dict set places [$inst getName] [$inst getLocation]
        }
        global_route -start_incremental
        foreach inst $changed {
            $inst setPlacementStatus PLACED
        }
        detailed_placement
        foreach inst $changed {
            $inst setPlacementStatus FIRM
        }
        set touched $changed
        foreach inst [$block_db getInsts] {
            if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
                lappend touched $inst
            }
        }
        set nets {}
        foreach inst $touched {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
                    lappend nets $net
                }
            }
        }
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc [file join $report_dir route_drc.rpt] -verbose 1
        puts "Tile clocks on extracted wires: [llength $touched] cells and [llength $nets] nets routed again"
        extract_parasitics -for_timing -ext_model_file $rcx_rules
        dict for {tile offset} [tile_clock_offsets] {
            puts [format "Tile clocks on extracted wires: %s latest register %+.1f ps from the aim after routing" $tile [expr {$offset - [tile_trim_aim $tile]}]]
        }
    }
}

detailed_route -check_only -output_drc [file join $report_dir route_drc.rpt]
set violations [detailed_route_num_drvs]
puts "Detailed route after repair: $violations violations"

# Route once more where the repair's last round left violations
# A further call goes on from the wires that stand.
if {$violations > 0} {
    detailed_route -output_drc [file join $report_dir route_drc.rpt] -verbose 1
    set violations [detailed_route_num_drvs]
    puts "Detailed route after a further pass: $violations violations"
}
global_connect
report_band_usage "detailed route"

# Write the routed database before extraction
write_db $::env(STAGE_OUTPUT)
write_def ${output_root}.def

# Report on extracted wires
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_corner_slack "detailed route"
report_clock_tree "detailed route"
report_tile_clocks "detailed route"
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
print_vt_shares "detailed route"

# Stop on router violations
if {$violations > 0} {
    error "$violations routing violations remain, see [file join $report_dir route_drc.rpt]"
}
