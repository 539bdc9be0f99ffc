# Top placement

source [file join flow $::env(BLOCK) setup.tcl]
source [file join flow lib reports.tcl]
read_db $::env(STAGE_INPUT)
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block_db [ord::get_db_block]

route_tile_buses

# Keep SLVT for timing repair alone
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells

# Place once to learn where the flops stand
global_placement -routability_driven -density $placement_density

# Release the unit fences
# They have drawn each unit into its region. Left standing, they would keep out every repair
# and clock buffer that joins no group, so only the channel stage stays fenced.
foreach region [$block_db getRegions] {
    if {[$region getName] eq "channel_stage"} continue
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    puts "Fence [$region getName]: released"
    odb::dbRegion_destroy $region
}

# Place spare clusters over the top's own logic regions
# About 60 um apart along each region, and 4 um inside it. The channel stage's group stands in
# its channel, and no other spare may.
source [file join flow lib spares.tcl]
source [file join flow haro_rast spares.tcl]
spare_place [top_spare_clusters 60.0 4.0]
top_spare_channels

# Follow a clock net back through gates and buffers to its port
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Find where each chain leaves its tile, or its own input port
# A chain with a tile runs from its input port through two of the tile's chains to its output
# port; a chain without one joins its two ports. The top's share goes in ahead of the output
# port, so that the tile's chain inputs keep the nets that the RTL gives them. Synthesis may
# have put buffers on the way back from the output port. Returns the net and its driver pin.
proc chain_source {chain} {
    global block_db scan_out tile_master
    set output [$block_db findBTerm "$scan_out\[$chain\]"]
    set net [$output getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {$bterm ne $output} {
                return [list $net $bterm]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $tile_master} {
            return [list $net $driver]
        }
        set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    error "chain $chain comes from neither a tile nor its input port"
}

# Remove buffers that drive nothing, back to the port
proc drop_idle_buffers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
            set driver [$iterm getInst]
        }
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} return
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Stitch a list of flops from a chain's source to its output port
# The output port leaves its net for the last flop's QN, and the buffers that led to it are
# removed. A synchronizer's first stage never ends a share, since it may drive only its second
# stage. Nor does a channel-stage register, because the tree clocks those late to meet the
# tiles, and the register that drives an output port must stay near the mean arrival. Nor does
# one of the collector's capture registers, which stand out among the tiles behind their own
# clock gates (up to 72 ps after the mean at 0.833 ns).
proc stitch_share {chain flops source} {
    global block_db scan_out
    for {set index [expr {[llength $flops] - 1}]} {$index > 0} {incr index -1} {
        set name [[lindex $flops $index] getName]
        if {![string match *stage1* $name] && ![string match u_channel_stage.* $name] &&
            ![string match u_res_collect.capture_* $name]} break
    }
    if {$index < [llength $flops] - 1} {
        set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }
    set net $source
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block_db "scan_[$inst getName]"]
            [$inst findITerm QN] connect $net
        }
    }
    set output [$block_db findBTerm "$scan_out\[$chain\]"]
    set old_net [$output getNet]
    $output disconnect
    $output connect $net
    drop_idle_buffers $old_net

    # Rename a net left with the output port's name, which would stand for the port in the netlist
    set stale [$block_db findNet [$output getName]]
    if {$stale ne "NULL" && $stale ne $net} {
        $stale rename "scan_source_$chain"
    }
}

# Stitch the top's flops into the chains by domain and location
# apb_clk's flops form the APB chain. Each core_clk chain runs from its input port through two of
# a tile's chains, as the RTL joins them, and then through a share of the top's flops to its output
# port; the tiles' scan inputs keep the nets that the RTL gives them, since sign-off's equivalence
# check compares every macro input with the synthesized netlist. The shares are cut from west to
# east in the order of the tiles, each a snake within its columns, and each starts at its flop
# nearest the tile's last scan output, so that the output's part outside the tile stays short.
set domains [dict create core_clk {} apb_clk {}]
foreach inst [scan_flops] {
    dict lappend domains [clock_port [[$inst findITerm CLK] getNet]] $inst
}
if {[dict size $domains] != 2} {
    error "scan flops on clocks other than core_clk and apb_clk: [dict keys $domains]"
}
set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain == $apb_chain} continue
    set box [[lindex [chain_source $chain] 1] getBBox]
    lappend core_chains [list [$box xMin] $chain]
}
set core_chains [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $core_chains]] { lindex $entry 1 }]
set core_flops [lmap entry [lsort -integer -index 0 [lsort -index 1 [lmap inst [dict get $domains core_clk] {
    list [lindex [scan_center $inst] 0] [$inst getName] $inst
}]]] { lindex $entry 2 }]
set core_height [[$block_db getCoreArea] dy]
set total [llength $core_flops]
set shares [llength $core_chains]
set lengths {}
set rank 0
foreach chain $core_chains {
    set flops [lrange $core_flops [expr {$total * $rank / $shares}] [expr {$total * ($rank + 1) / $shares - 1}]]
    set xs [lmap inst $flops { lindex [scan_center $inst] 0 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
    set order [scan_snake $flops $width $core_height]

    # Start the share beside the tile's last scan output
    # A synchronizer's first stage or a capture register, whose gate puts it up to 72 ps after the
    # mean, is not taken.
    lassign [chain_source $chain] source driver
    set box [$driver getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest -1
    set nearest_distance 0
    foreach inst $order index [lsearch -all $order *] {
        set name [$inst getName]
        if {[string match *stage1* $name] || [string match u_res_collect.capture_* $name]} continue
        lassign [scan_center $inst] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest < 0 || $distance < $nearest_distance} {
            set nearest $index
            set nearest_distance $distance
        }
    }
    if {$nearest > 0} {
        set order [concat [list [lindex $order $nearest]] [lreplace $order $nearest $nearest]]
    }
    stitch_share $chain $order $source
    lappend lengths "$chain: [llength $flops]"
    incr rank
}
set apb_flops [dict get $domains apb_clk]
stitch_share $apb_chain [scan_snake $apb_flops [[$block_db getCoreArea] dx] $core_height] [lindex [chain_source $apb_chain] 0]
lappend lengths "$apb_chain: [llength $apb_flops]"
puts "Scan stitch: top flops per chain, [join $lengths {, }]"

# Place again with the chains' wires, timing driven
global_placement -incremental -timing_driven -routability_driven -density $placement_density
estimate_parasitics -placement
print_vt_shares "global placement"

# Place the channel spare groups by their units' cells
if {[llength $spare_channel_units]} {
    spare_place [top_channel_spare_groups 4.0]
    top_spare_channels
}

# Repair slew, load and fanout
# scan_en is held by case analysis, so it is named for a buffer tree of its own.
repair_design -case_ports
clear_channels
detailed_placement
global_connect

# Repair setup at the slow corner, SLVT allowed
unset_dont_use $slvt_cells
set_dont_use $kit_dont_use
estimate_parasitics -placement
repair_timing -setup
clear_channels
detailed_placement
global_connect

# Stop at an untimed endpoint, the asynchronous resets and the spare flops aside
# The reset pins carry no input delay, and the first synchronizer stages behind them are bounded
# by set_max_delay alone, which check_setup counts as unconstrained. The spare flops' clock pins
# are tied low, so they count as unclocked. Every other item fails.
proc check_constrained_but_resets {ports} {
    set allowed $ports
    foreach pin [get_fanout -from [get_ports $ports] -endpoints_only] {
        lappend allowed [get_full_name $pin]
    }
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks }
    set faults {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> item] && $item ni $allowed && ![string match spare_* $item]} {
            lappend faults $item
        }
    }
    foreach fault $faults {
        puts "Untimed: $fault"
    }
    if {[llength $faults]} {
        error "constraints leave [llength $faults] endpoints, ports or registers untimed"
    }
    puts "Constraints: every endpoint is timed, the reset synchronizers by their bound"
}

# Check and report
check_placement -verbose
check_constrained_but_resets {core_rst_n apb_rst_n}
check_macros $macro_orients
check_supplies
estimate_parasitics -placement
report_corner_slack placement
report_checks -path_delay max -format full_clock_expanded -digits 1
print_vt_shares placement

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v
