# Top clock tree

source [file join flow $::env(BLOCK) setup.tcl]
source [file join flow lib reports.tcl]
source [file join flow haro_rast view_latency.tcl]
read_db $::env(STAGE_INPUT)
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
route_tile_buses
set block_db [ord::get_db_block]

# Buffer every switching port
# Sign-off wants a cell between each port and the logic. scan_en, held by case analysis,
# keeps the tree that placement gave it.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
clear_channels
detailed_placement

# Put each clock gate at its registers, cloned where they spread
# Placement leaves a gate near its enable's logic. The collector's capture gates stood up to
# 75 um from registers spread over as much as 290 um, behind gated trees four and five buffers
# deep that clocked them up to 185 ps after the top's mean, which cost hold buffers on the
# tiles' results and setup into the collector (run haro_rast-42). Each gate now stands at the
# centre of its registers, and a gate whose registers span more than 40 um (half perimeter) is
# cloned into parts of 16 registers or more, each clone on the gate's clock, enable and test
# enable and each hung on the tree at its own part. A clone joins its gate's group, so that the
# channel stage's fence keeps its clones in. The SRAMs' gates are left to the step below.
set gate_span [ord::microns_to_dbu 40.0]
set gate_least 16
set gate_far [ord::microns_to_dbu 120.0]

# Give the clock pins that a gate drives, each as {x y iterm}
proc gate_sinks {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend sinks [list $x $y $iterm]
    }
    return $sinks
}

# Halve a group of sinks at the median of its longer side until each part is narrow enough
# A part of fewer than twice the least registers stays whole unless it spans more than the far
# limit, and such a part is cut at the widest gap along its longer side: capture[1]'s first part
# held 23 registers at the west and east ends of the north strip, 250 um apart, and its gate's
# tree launched them 230 ps after the registers' mean.
proc gate_groups {sinks span least far} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis [lsort -integer -index [expr {1 - $axis}] $sinks]]
    if {[llength $sinks] >= 2 * $least} {
        set cut [expr {[llength $sorted] / 2}]
    } elseif {$width + $height > $far} {
        set cut 1
        set widest 0
        for {set index 1} {$index < [llength $sorted]} {incr index} {
            set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $index
            }
        }
    } else {
        return [list $sinks]
    }
    concat [gate_groups [lrange $sorted 0 $cut-1] $span $least $far] [gate_groups [lrange $sorted $cut end] $span $least $far]
}

# Put a gate's cell on the register nearest the centre of its sinks
# The centre itself can lie over a tile or in a channel, where clearing the channels sent a gate
# to the channel's end, 83 um from its registers; a register always stands where a gate may.
# A gate is wider than a register, so one centred on a register at a channel's edge can reach
# into the channel, and clearing then sent capture[1]'s gate 170 um south of its registers, whose
# launch came 230 ps after the registers' mean: the nearest register where the gate stands clear
# of every channel is taken.
proc gate_in_channel {x1 y1 x2 y2} {
    foreach box [channel_boxes] {
        lassign $box channel_x1 channel_y1 channel_x2 channel_y2
        if {$x2 > $channel_x1 && $x1 < $channel_x2 && $y2 > $channel_y1 && $y1 < $channel_y2} {
            return 1
        }
    }
    return 0
}

proc gate_move {gate sinks} {
    set count [llength $sinks]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / $count}]
    set master [$gate getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set places [lsort -integer -index 0 [lmap sink $sinks {
        list [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}] {*}[lrange $sink 0 1]
    }]]
    lassign [lindex $places 0] distance left bottom
    foreach place $places {
        lassign $place distance place_x place_y
        set place_left [expr {$place_x - $width / 2}]
        set place_bottom [expr {$place_y - $height / 2}]
        if {![gate_in_channel $place_left $place_bottom [expr {$place_left + $width}] [expr {$place_bottom + $height}]]} {
            set left $place_x
            set bottom $place_y
            break
        }
    }
    $gate setLocation [expr {$left - $width / 2}] [expr {$bottom - $height / 2}]
    $gate setPlacementStatus PLACED
}

set clones 0
set gate_count 0
foreach gate [lmap inst [$block_db getInsts] { if {[string match ICG* [[$inst getMaster] getName]]} { set inst } else continue }] {
    set sinks [gate_sinks $gate]
    if {![llength $sinks] || [lsearch -exact [lmap sink $sinks { [[[lindex $sink 2] getInst] getMaster] isBlock }] 1] >= 0} continue
    incr gate_count
    set groups [gate_groups $sinks $gate_span $gate_least $gate_far]
    set net [[$gate findITerm GCLK] getNet]
    gate_move $gate [lindex $groups 0]
    set number 0
    foreach group [lrange $groups 1 end] {
        incr number
        set clone [odb::dbInst_create $block_db [$gate getMaster] "[$gate getName]_clone_$number"]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set clone_net [odb::dbNet_create $block_db "[$net getName]_clone_$number"]
        $clone_net setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_net
        foreach sink $group {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $clone_net
        }
        gate_move $clone $group
        if {[$gate getGroup] ne "NULL"} {
            [$gate getGroup] addInst $clone
        }
        incr clones
    }
    if {[llength $groups] > 1} {
        puts [format "Clock gate %s: %d registers in %d parts of %s" [$gate getName] [llength $sinks] [llength $groups] \
            [join [lmap group $groups { llength $group }] ", "]]
    }
}
puts "Clock gates: $gate_count gates at their registers, with $clones clones"
global_connect
clear_channels
detailed_placement

# Build the trees from the south pins
# The tiles' clock pins carry their internal latency in their timing views, so the tree
# builder delays the top's registers to meet the tiles' registers. The SRAMs have none, and
# the builder balances their clock pins with the registers, each on a leaf of its own. The
# slew aim at the registers is the tile's. The upper levels cross the tiles, where no buffer
# can stand, on wires of 100 to 165 um, so BUFx16f is offered for them: with BUFx12f alone
# such a net reached 76 ps at the slow corner, over the clock-path limit.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -max_skew 20 -max_slew 38
report_cts

# Even out the tree
# The builder left 82 ps of slew on an upper net over the tiles; evened out by skew, the tree's
# worst clock pin read 60.8 ps at the slow corner after routing, against 68.4 ps without.
repair_clock_tree -judge_by skew

# Give the driver of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Give the late arrival of a pin at the slow corner
proc late_arrival {iterm} {
    get_property [get_pins [$iterm getName]] arrival_max_rise
}

# Give the mean late arrival at the top's own core_clk registers
proc register_mean {} {
    estimate_parasitics -placement
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set clocks [get_property [get_pins [$clock_pin getName]] clocks]
        if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "core_clk"} continue
        lappend arrivals [late_arrival $clock_pin]
    }
    list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]
}

# Move each SRAM's clock gate up its branch of the register tree
# The SRAMs want 50 ps of hold on every input, which at the registers' latency took two or three
# hold buffers on each of their data inputs. Each SRAM's clock comes from the clock gate of its
# wrapper, which the tree builder hangs on a leaf at the registers' latency. The gate moves up the
# branch from its clock input, in place of the leaf and the buffers above it, to the level that
# clocks the SRAM nearest 50 ps ahead of the registers' mean; its reads have room for that. The
# gate stands halfway between the buffer that now drives it and the SRAM's clock pin: at the
# leaf's place, the upper buffer's long wire to it reached 76 ps at the slow corner in release
# 2.3, over the clock-path limit. Leaves left without loads are removed.
set sram_lead 50.0
set sram_levels 6
set sram_gate_sizes {ICGx1 ICGx2 ICGx4 ICGx8DC}
set sram_slew_aim 60.0
lassign [register_mean] sram_reference
set sram_gates {}
set srams [lmap inst [$block_db getInsts] { if {[[$inst getMaster] getName] in $sram_masters} { set inst } else continue }]
foreach inst $srams {
    set pin [$inst findITerm clk]
    set gate [net_driver [$pin getNet]]
    set gated_buffers {}
    while {$gate ne "NULL" && [string match BUF* [[$gate getMaster] getName]]} {
        lappend gated_buffers [$gate getName]
        set gate [net_driver [[$gate findITerm A] getNet]]
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "SRAM [$inst getName] is not clocked by its clock gate"
    }

    # Take out the tree builder's buffers between the gate and the SRAM
    # The builder gives each gated net a tree of its own, which here is one buffer for one pin.
    if {[llength $gated_buffers] > 0} {
        $pin disconnect
        $pin connect [[$gate findITerm GCLK] getNet]
        foreach name [lreverse $gated_buffers] {
            set buffer [$block_db findInst $name]
            set output [[$buffer findITerm Y] getNet]
            if {[llength [$output getITerms]] == 1} {
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $output
            }
        }
    }
    set gate_clock [$gate findITerm CLK]
    set leaf_net [$gate_clock getNet]
    set branch {}
    set source [net_driver $leaf_net]
    for {set level 0} {$level < $sram_levels} {incr level} {
        if {$source eq "NULL" || ![string match BUF* [[$source getMaster] getName]]} break
        lappend branch [[[$source findITerm A] getNet] getName] [$source getName]
        set source [net_driver [[$source findITerm A] getNet]]
    }
    if {[llength $branch] < 4} {
        error "SRAM [$inst getName] has fewer than two buffers above its clock gate"
    }

    # Try the gate on the input net of each buffer up the branch, in each size
    # A size whose gated net reads over the slew aim at the slow corner is passed over.
    set pin_box [$pin getBBox]
    set aim [expr {$sram_reference - $sram_lead}]
    regexp {_ASAP7_75t_(\w+)$} [[$gate getMaster] getName] -> gate_vt
    set best_net ""
    set best_error Inf
    foreach {net_name driver_name} $branch {
        set upper [$block_db findInst $driver_name]
        lassign [$upper getLocation] upper_x upper_y
        $gate_clock disconnect
        $gate_clock connect [$block_db findNet $net_name]
        $gate setLocation [expr {($upper_x + [$pin_box xMin]) / 2}] [expr {($upper_y + [$pin_box yMin]) / 2}]
        foreach size $sram_gate_sizes {
            $gate swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$gate_vt]
            estimate_parasitics -placement
            if {[get_property [get_pins [$pin getName]] slew_max] > $sram_slew_aim} continue
            set error [expr {[late_arrival $pin] - $aim}]
            if {abs($error) < abs($best_error)} {
                set best_error $error
                set best_net $net_name
                set best_driver $driver_name
                set best_size $size
                set best_place [$gate getLocation]
            }
        }
    }
    if {$best_net eq ""} {
        error "SRAM [$inst getName]: no place of its clock gate keeps the clock pin within $sram_slew_aim ps of slew"
    }
    $gate_clock disconnect
    $gate_clock connect [$block_db findNet $best_net]
    $gate swapMaster [[ord::get_db] findMaster ${best_size}_ASAP7_75t_$gate_vt]
    $gate setLocation {*}$best_place
    $gate setPlacementStatus PLACED
    lappend sram_gates [$gate getName]
    if {[llength [$leaf_net getITerms]] == 1} {
        set leaf [net_driver $leaf_net]
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
    }
    puts [format "SRAM %s: clock gate %s on the input of %s, clock %+.1f ps from %.1f ps ahead of the registers' mean" \
        [$inst getName] $best_size $best_driver $best_error $sram_lead]
}
clear_channels
detailed_placement
global_connect

# Hang a clock gate that the channels pushed away on the nearest leaf
# Legalization can leave a clock gate in a channel between the tile rows, where the tree builder
# puts its leaf beside it, and clearing the channel then moves the gate to the channel's end, up to
# 110 um from that leaf. Such a net read 96 ps at the slow corner after routing. A gate over 40 um
# from its leaf moves to the nearest leaf of the ungated tree, and the old leaf goes if it is left
# without loads. Leaves are kept by name, since a removed leaf's handle is stale.
set leaves [lmap net [$block_db getNets] {
    if {[$net getSigType] eq "CLOCK" && [string match clknet_leaf_*_core_clk [$net getName]]} { $net getName } else continue
}]
set far_reach [ord::microns_to_dbu 40.0]
set gates [lmap inst [$block_db getInsts] { if {[string match ICG* [[$inst getMaster] getName]]} { set inst } else continue }]
foreach inst $gates {
    if {[$inst getName] in $sram_gates} continue
    set clock_pin [$inst findITerm CLK]
    set old_net [$clock_pin getNet]
    set old_leaf [net_driver $old_net]
    if {$old_net eq "NULL" || $old_leaf eq "NULL"} continue
    lassign [$inst getLocation] gate_x gate_y
    lassign [$old_leaf getLocation] leaf_x leaf_y
    if {abs($leaf_x - $gate_x) + abs($leaf_y - $gate_y) <= $far_reach} continue
    set nearest NULL
    set nearest_distance $far_reach
    foreach leaf_name $leaves {
        set leaf [$block_db findNet $leaf_name]
        if {$leaf eq "NULL"} continue
        set driver [net_driver $leaf]
        if {$driver eq "NULL"} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    if {$nearest eq "NULL"} continue
    $clock_pin disconnect
    $clock_pin connect $nearest
    puts [format "Clock gate %s: moved from %s to %s, %.1f um away" [$inst getName] [$old_net getName] [$nearest getName] \
        [ord::dbu_to_microns $nearest_distance]]
    if {[llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $old_leaf
        odb::dbNet_destroy $old_net
    }
}

# Upsize the tree's drivers of slow nets
# The upper levels cross the tiles on long wires, and the moved SRAM buffers hang far from
# their drivers. A tree buffer whose net reaches a pin over the aim at the slow corner takes
# the strongest buffer, twice over, since a larger input slows the level above. The aim
# leaves the clock-path limit of 75 ps room for what routing and sign-off's extraction add.
# A clock gate whose gated net is slow takes the strongest gate of its Vt: the collector's
# capture gates stand apart from their registers, and one drove 76.8 ps into its tree's root
# at the slow corner.
set slew_aim 60
set strongest [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
proc strongest_for {master} {
    global strongest
    set name [$master getName]
    if {[regexp {^ICG\w*_ASAP7_75t_(\w+)$} $name -> vt]} {
        return [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_$vt]
    }
    if {[string match BUF* $name]} {
        return $strongest
    }
    return NULL
}
for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    set upsized 0
    foreach net [$block_db getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set target [strongest_for [$driver getMaster]]
        if {$target eq "NULL" || [$driver getMaster] eq $target} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
        }
        if {$worst > $slew_aim} {
            $driver swapMaster $target
            incr upsized
        }
    }
    puts "Clock tree: $upsized drivers upsized for slew, pass $pass"
}
detailed_placement
global_connect

# Split a slow net whose driver is already the strongest
# The tree builder can give one buffer loads on both sides of a tile, and one such net reached
# 83 ps at the slow corner after routing. Its loads are cut in two at the median along the wider
# side, and a copy of the driver, fed from the same net, stands at the centre of the half farther
# from it and takes every load nearer to it than to the driver.
estimate_parasitics -placement
set split 0
foreach net [$block_db getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$driver getMaster] ne $strongest} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] < 2} continue
    set worst [tcl::mathfunc::max {*}[lmap iterm $loads { get_property [get_pins [$iterm getName]] slew_max }]]
    if {$worst <= $slew_aim} continue
    set points [lmap iterm $loads { concat [list $iterm] [[$iterm getInst] getLocation] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $points]
    set half [expr {[llength $sorted] / 2}]
    lassign [$driver getLocation] driver_x driver_y
    set driver_side [expr {$index == 1 ? $driver_x : $driver_y}]
    set median [lindex $sorted $half $index]
    set far [expr {$driver_side < $median ? [lrange $sorted $half end] : [lrange $sorted 0 [expr {$half - 1}]]}]
    set copy [odb::dbInst_create $block_db $strongest [$driver getName]_split]
    set copy_net [odb::dbNet_create $block_db [$net getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set far_x [expr {round([tcl::mathop::+ {*}[lmap point $far { lindex $point 1 }]] / double([llength $far]))}]
    set far_y [expr {round([tcl::mathop::+ {*}[lmap point $far { lindex $point 2 }]] / double([llength $far]))}]
    $copy setLocation $far_x $far_y
    $copy setPlacementStatus PLACED

    # Give each load to the nearer of the two drivers
    # Where every load lies far from the driver, the copy takes them all, and the driver goes.
    set moved_loads 0
    foreach point $points {
        lassign $point iterm x y
        if {abs($x - $far_x) + abs($y - $far_y) < abs($x - $driver_x) + abs($y - $driver_y)} {
            $iterm disconnect
            $iterm connect $copy_net
            incr moved_loads
        }
    }

    # Take the split back where the copy's own input comes in slow
    # The copy hangs on its driver's input net, which a clock gate may drive from far away: a
    # capture gate's tree copied so read 133 ps at the copy's input with sign-off's parasitics.
    estimate_parasitics -placement
    set copy_input_slew [get_property [get_pins [[$copy findITerm A] getName]] slew_max]
    if {$copy_input_slew > $slew_aim} {
        foreach iterm [$copy_net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $copy_net
        puts [format "Clock tree: %s left whole, a copy's input would read %.1f ps" [$net getName] $copy_input_slew]
        continue
    }
    puts [format "Clock tree: %s split, %d of %d loads on a copy at (%.1f, %.1f) um, worst slew %.1f ps" [$net getName] \
        $moved_loads [llength $loads] [ord::dbu_to_microns $far_x] [ord::dbu_to_microns $far_y] $worst]
    if {$moved_loads == [llength $loads]} {
        puts "Clock tree: [$driver getName] left without loads and removed"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    incr split
}
puts "Clock tree: $split slow nets split"
if {$split} {
    clear_channels
    detailed_placement
    global_connect
}

# Drive each tile's clock pin from a buffer of its own, timed to the top's registers
# The tree builder balances a tile's pin with the view's latest register, but left the pins
# 26 ps apart and some behind long or shared wires, so the tiles' registers came out from 24 ps
# before to 9 ps after the top's own registers on average. Each tile now gets a buffer at its
# pin, and that buffer's input is tapped from the net of the core tree that brings the tile's
# registers closest to the top's mean. The view gives the tile's latest register, and the tile's
# abstract writes how far that lies above the registers' mean (7.0 ps at SS for this tile). On
# routed wires with sign-off's extraction the tiles' registers came out 5 to 9 ps later on
# average than this estimate at placement put them at SS, and 0 to 2 ps at FF, so the latest is
# aimed 6.5 ps less than that difference after the top's mean, which puts both corners near the
# middle of the 10 ps window. Only nets behind buffers from the clock port are taps, never a gated
# one.
set tile_view [read_view_latency [file join $tile_view_dir ${tile_master}_ss.lib] core_clk]
set late_derate 1.05
set channel [open [file join $tile_view_dir ${tile_master}_ss.clock]]
set clock_figures [read $channel]
close $channel
if {![regexp -line {^late_over_mean_ps ([-0-9.]+)$} $clock_figures -> late_over_mean]} {
    error "[file join $tile_view_dir ${tile_master}_ss.clock] gives no late_over_mean_ps"
}
set routing_lag 6.5
set tile_latest_after_mean [expr {$late_over_mean - $routing_lag}]
set tile_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# List the taps: nets of the core tree behind buffers alone
proc list_taps {} {
    set taps {}
    set pending [list [[ord::get_db_block] findNet core_clk]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend taps $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ![string match tile_clock_buffer_* [$inst getName]]} {
                lappend pending $output
            }
        }
    }
    return $taps
}

# Give the late arrival of a tile's latest register against its aim
proc tile_error {tile aim} {
    global tile_view late_derate
    set pin [get_pins "[$tile getName]/core_clk"]
    set latest [expr {[get_property $pin arrival_max_rise]
        + $late_derate * [view_latency $tile_view late [get_property $pin slew_max_rise]]}]
    return [expr {$latest - $aim}]
}

# Aim at the top's own registers' mean late arrival at the slow corner
lassign [register_mean] top_mean register_count
set tile_aim [expr {$top_mean + $tile_latest_after_mean}]
puts [format "Tile clocks: top registers' late mean %.1f ps over %d, tiles' latest register aimed at %.1f ps" \
    $top_mean $register_count $tile_aim]

# Give the worst slew over a net's loads
proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
        }
    }
    return $worst
}

# Place a buffer at each tile's pin
set tiles [lmap inst [$block_db getInsts] { if {[[$inst getMaster] getName] eq $tile_master} { set inst } else continue }]
set index 0
set old_drivers {}
set tile_buffers {}
foreach tile $tiles {
    set pin [$tile findITerm core_clk]
    set old_net [$pin getNet]
    set old_driver [net_driver $old_net]
    if {$old_driver ne "NULL"} {
        lappend old_drivers [$old_driver getName]
    }
    set buffer [odb::dbInst_create $block_db $tile_buffer_master tile_clock_buffer_$index]
    set net [odb::dbNet_create $block_db tile_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    set pin_box [$pin getBBox]
    $buffer setLocation [expr {[$pin_box xMin] - [[$buffer getBBox] getDX] - [ord::microns_to_dbu 1.0]}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $old_net
    lappend tile_buffers $buffer
    incr index
}

# Let the buffers at the channel stage's edge stand in its fence
# Tiles 4 and 5 have their clock pins on the channel that the stage's fence fills, so their
# buffers would be legalized out of it, 46 and 55 um from the pins, on a wire that put tile 5's
# registers 32.1 ps after the top's in release 2.2. They join the stage's group instead.
proc join_stage_fence {inst} {
    set block_db [ord::get_db_block]
    lassign [$inst getLocation] x y
    foreach box [[$block_db findRegion channel_stage] getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            [$block_db findGroup channel_stage] addInst $inst
            puts "Tile clocks: [$inst getName] joins the channel stage's group"
        }
    }
}
foreach buffer $tile_buffers {
    join_stage_fence $buffer
}

# Remove the tree buffers left without loads, up their branch
# The drivers are given and followed by name, since two tiles can share one and a removed
# buffer's handle is stale.
proc remove_unloaded_drivers {drivers} {
    set block_db [ord::get_db_block]
    set removed 0
    set pending $drivers
    while {[llength $pending] > 0} {
        set driver [$block_db findInst [lindex $pending 0]]
        set pending [lrange $pending 1 end]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set output [[$driver findITerm Y] getNet]
        if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} continue
        set upper [net_driver [[$driver findITerm A] getNet]]
        if {$upper ne "NULL"} {
            lappend pending [$upper getName]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $output
        incr removed
    }
    return $removed
}

# Choose one tile's tap, feed and buffer size
# A tap's estimate is its driver's arrival and a wire of 0.15 ps/um to the pin, and about 25 ps
# more behind a feed and 20 ps more behind a delay. The 32 taps within 220 um whose best
# estimate comes nearest are tried in the timer with every size of the tile's buffer, both with
# the buffer on the tap and behind a feed buffer beside the tap's driver, and the closest is
# kept, unless a buffer's input or the tap's other loads pass the slew aim below. The feed keeps
# the long wire to the tile off the tap: without it the upper nets that would have brought tiles
# 4 and 5 to the aim read 77 to 82 ps at their far end, and the tiles took leaves 5 to 9 ps late.
# A buffer stands on a tap without a feed only within 20 um of the tap's driver, since the long
# wire of one tile on a shared upper net moved the other tiles on it by 12 ps whenever that tile
# chose again. A relay halfway from the feed to the tile serves a tile that every near tap brings
# in early, as the weakest feed that still drives the wire left tiles 0 and 3 about 11 ps early,
# and a far tap, whose wire from a feed alone read 63 to 98 ps for tile 1, which stayed 9 ps late
# without it. Feeds and relays are BUFx4f or stronger, like the core tree's own buffers, so that a
# tile keeps its place at both corners: behind BUFx2 and BUFx3 delays tiles 2 and 3 lay 10 to 12 ps
# earlier at FF than at SS, against 2 to 3 ps behind strong buffers. A feed in the stage's channel
# stands below the stage's fence. The feed's wire, whose only load is the
# tile's buffer, may reach 55 ps here, since sign-off's extraction adds up to 18% and the clock-path
# limit is 75 ps: at 45 ps no feed on an upper net could reach tile 5, which stayed 11 ps late.
set tap_reach [ord::microns_to_dbu 220.0]
set direct_reach [ord::microns_to_dbu 20.0]
set tap_slew_aim 45.0
set tile_buffer_sizes [lmap name {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} { [ord::get_db] findMaster $name }]
set feed_sizes [lmap name {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} { [ord::get_db] findMaster $name }]
set delay_sizes {none BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set feed_slew_aim 55.0
set feed_guess 25.0
set delay_guess 20.0

# Place a cell beside a tap's driver, below the stage's fence where the driver stands in it
proc place_beside {inst driver rows} {
    lassign [$driver getLocation] x y
    set y [expr {$y + $rows * [ord::microns_to_dbu 1.08]}]
    foreach box [[[ord::get_db_block] findRegion channel_stage] getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            set y [expr {[$box yMin] - ($rows + 1) * [ord::microns_to_dbu 1.08]}]
        }
    }
    $inst setLocation $x $y
}

# Tell whether a point lies over a tile or in the stage's channel beside a tile row
# Between the rows, the stage's channel is fed by a single M5 strap of each rail, which the
# stage's registers and the clock cells of tiles 4 and 5 load already.
proc crowded_point {x y} {
    global tile_master
    set block_db [ord::get_db_block]
    set stage_boxes [[$block_db findRegion channel_stage] getBoundaries]
    foreach inst [$block_db getInsts] {
        if {[[$inst getMaster] getName] ne $tile_master} continue
        set box [$inst getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} continue
        if {$x >= [$box xMin] && $x < [$box xMax]} {
            return 1
        }
        foreach stage $stage_boxes {
            if {$x >= [$stage xMin] && $x < [$stage xMax]} {
                return 1
            }
        }
    }
    return 0
}

# Give a relay's place halfway along its wire's path through the channels
# The path runs along the feed's row channel and then up the tile's column channel, or the
# other way round, and the relay stands at its middle on the first of the two that is neither
# over a tile nor in the stage's channel between the rows. In release 2.3 the relay stood at the
# straight line's middle, and tile 7's, pushed off tile 5 into the stage's channel, drew the
# top's worst drop, 1.78% against the limit of 1.8%. That middle remains where both turns are
# crowded.
proc relay_place {feed_x feed_y buffer_x buffer_y} {
    set dx [expr {$buffer_x - $feed_x}]
    set dy [expr {$buffer_y - $feed_y}]
    set half [expr {(abs($dx) + abs($dy)) / 2}]
    set step_x [expr {$dx < 0 ? -1 : 1}]
    set step_y [expr {$dy < 0 ? -1 : 1}]
    if {abs($dx) >= $half} {
        set row_first [list [expr {$feed_x + $step_x * $half}] $feed_y]
    } else {
        set row_first [list $buffer_x [expr {$feed_y + $step_y * ($half - abs($dx))}]]
    }
    if {abs($dy) >= $half} {
        set column_first [list $feed_x [expr {$feed_y + $step_y * $half}]]
    } else {
        set column_first [list [expr {$feed_x + $step_x * ($half - abs($dy))}] $buffer_y]
    }
    foreach point [list $row_first $column_first] {
        if {![crowded_point {*}$point]} {
            return $point
        }
    }
    list [expr {($feed_x + $buffer_x) / 2}] [expr {($feed_y + $buffer_y) / 2}]
}

# Connect a tile's buffer to a tap: directly, behind its feed, or behind its feed and a relay
# The relay stands halfway along the wire from the feed to the tile's buffer and drives its
# second half, which serves a far tap as well as a tile that every near tap brings in early. A
# relay that would stand in the stage's fence stands below it.
proc connect_tile_clock {cells tap fed relay} {
    lassign $cells buffer feed feed_net relay_cell relay_net
    foreach inst [list $buffer $feed $relay_cell] {
        [$inst findITerm A] disconnect
    }
    if {!$fed} {
        [$buffer findITerm A] connect $tap
        return
    }
    [$feed findITerm A] connect $tap
    place_beside $feed [net_driver $tap] 1
    if {$relay eq "none"} {
        [$buffer findITerm A] connect $feed_net
    } else {
        $relay_cell swapMaster [[ord::get_db] findMaster $relay]
        [$relay_cell findITerm A] connect $feed_net
        [$buffer findITerm A] connect $relay_net
        lassign [$feed getLocation] feed_x feed_y
        lassign [$buffer getLocation] buffer_x buffer_y
        lassign [relay_place $feed_x $feed_y $buffer_x $buffer_y] relay_x relay_y
        foreach box [[[ord::get_db_block] findRegion channel_stage] getBoundaries] {
            if {$relay_x >= [$box xMin] && $relay_x < [$box xMax] && $relay_y >= [$box yMin] && $relay_y < [$box yMax]} {
                set relay_y [expr {[$box yMin] - 2 * [ord::microns_to_dbu 1.08]}]
            }
        }
        $relay_cell setLocation $relay_x $relay_y
    }
}

proc tap_tile {tile cells taps current} {
    global tap_reach direct_reach tap_slew_aim feed_slew_aim tile_buffer_sizes feed_sizes delay_sizes tile_aim feed_guess delay_guess
    lassign $cells buffer feed feed_net delay_cell delay_net
    lassign [$buffer getLocation] buffer_x buffer_y
    estimate_parasitics -placement
    set wanted [expr {[late_arrival [$buffer findITerm A]] - [tile_error $tile $tile_aim]}]
    set ranked {}
    foreach tap $taps {
        set driver [net_driver $tap]
        if {$driver eq "NULL" || [string match tile_clock_* [$driver getName]]} continue
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $buffer_x) + abs($driver_y - $buffer_y)}]
        if {$distance > $tap_reach} continue
        set estimate [expr {[late_arrival [$driver findITerm Y]] + 0.15 * [ord::dbu_to_microns $distance]}]
        set errors [list [expr {abs($estimate + $feed_guess - $wanted)}] [expr {abs($estimate + $feed_guess + $delay_guess - $wanted)}]]
        if {$distance <= $direct_reach} {
            lappend errors [expr {abs($estimate - $wanted)}]
        }
        lappend ranked [list [tcl::mathfunc::min {*}$errors] $tap]
    }
    set best $current
    set best_error [tile_error $tile $tile_aim]
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 31] {
        set tap [lindex $candidate 1]
        connect_tile_clock $cells $tap 0 none
        estimate_parasitics -placement
        set slew_before [worst_load_slew $tap]
        lassign [[net_driver $tap] getLocation] driver_x driver_y
        set near [expr {abs($driver_x - $buffer_x) + abs($driver_y - $buffer_y) <= $direct_reach}]
        foreach fed [expr {$near ? {0 1} : {1}}] {
            foreach delay [expr {$fed ? $delay_sizes : {none}}] {
                connect_tile_clock $cells $tap $fed $delay
                foreach feed_master [expr {$fed ? $feed_sizes : [list [$feed getMaster]]}] {
                    $feed swapMaster $feed_master
                    foreach master $tile_buffer_sizes {
                        $buffer swapMaster $master
                        estimate_parasitics -placement
                        if {[worst_load_slew $tap] > max($tap_slew_aim, $slew_before + 1.0)} continue
                        if {$fed && [worst_load_slew $feed_net] > $feed_slew_aim} continue
                        if {$delay ne "none" && [worst_load_slew $delay_net] > $feed_slew_aim} continue
                        set error [tile_error $tile $tile_aim]
                        if {abs($error) < abs($best_error)} {
                            set best_error $error
                            set best [list [$tap getName] $fed [$feed_master getName] [$master getName] $delay]
                        }
                    }
                }
            }
        }
    }
    lassign $best tap_name fed feed_name master_name delay
    $feed swapMaster [[ord::get_db] findMaster $feed_name]
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
    connect_tile_clock $cells [[ord::get_db_block] findNet $tap_name] $fed $delay
    return [list $best $best_error]
}

# Give every tile's error against the aim, after legalization
proc tile_errors {tiles} {
    global tile_aim
    estimate_parasitics -placement
    return [lmap tile $tiles { tile_error $tile $tile_aim }]
}

# Tap each buffer from the core tree until every tile lies near the aim
# Each tile's choice loads its tap and so moves the tiles on the same or a nearby net, and the
# tree buffers that the taps leave without loads are removed between rounds, which speeds up
# the nets above them. So the tiles are tapped again, the furthest from the aim first, until
# every tile lies within the tolerance after legalization or the rounds run out. In release 2.2
# two fixed rounds left tiles from -35.8 to +18.0 ps off the aim.
set tap_tolerance 2.0
set tap_rounds 6
set feed_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set tile_cells {}
set states {}
foreach tile $tiles buffer $tile_buffers {
    set index [llength $tile_cells]
    set cells [list $buffer]
    foreach kind {feed relay} master [list $feed_master $delay_master] {
        set inst [odb::dbInst_create $block_db $master tile_clock_${kind}_$index]
        set net [odb::dbNet_create $block_db tile_clock_${kind}_net_$index]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
        $inst setLocation {*}[$buffer getLocation]
        $inst setPlacementStatus PLACED
        lappend cells $inst $net
    }
    lappend tile_cells $cells
    lappend states [list [[[$buffer findITerm A] getNet] getName] 0 [$feed_master getName] [[$buffer getMaster] getName] none]
}
for {set round 1} {$round <= $tap_rounds} {incr round} {
    set errors [tile_errors $tiles]
    set order [lsort -real -decreasing -index 0 [lmap error $errors index [lsearch -all $tiles *] { list [expr {abs($error)}] $index }]]
    foreach entry $order {
        set index [lindex $entry 1]
        set tile [lindex $tiles $index]
        lassign [tap_tile $tile [lindex $tile_cells $index] [list_taps] [lindex $states $index]] state error
        lset states $index $state
        lassign $state tap fed feed_name master_name delay
        puts [format "Tile clocks, round %d: %s tapped from %s%s%s by %s, latest register %+.1f ps from the aim" \
            $round [$tile getName] $tap [expr {$fed ? " behind a $feed_name feed" : ""}] \
            [expr {$delay ne "none" ? " and a $delay relay" : ""}] $master_name $error]
    }
    set removed [remove_unloaded_drivers $old_drivers]
    set unloaded {}
    foreach net [$block_db getNets] {
        if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set driver [net_driver $net]
            if {$driver ne "NULL" && ![string match tile_clock_* [$driver getName]]} {
                lappend unloaded [$driver getName]
            }
        }
    }
    incr removed [remove_unloaded_drivers $unloaded]
    detailed_placement
    global_connect
    set errors [tile_errors $tiles]
    set worst [tcl::mathfunc::max {*}[lmap error $errors { expr {abs($error)} }]]
    puts [format "Tile clocks, round %d: %d tree buffers left without loads removed, worst tile %.1f ps from the aim after legalization (%s)" \
        $round $removed $worst [join [lmap error $errors { format %+.1f $error }] " "]]
    if {$worst <= $tap_tolerance} break
}

# Trim the tiles left off the aim by the place of their buffer
# The taps, feeds and delays come in steps of 5 to 12 ps, and tiles 0 and 1 stayed 6 and 7 ps
# off the aim. Moving a tile's buffer along its channel away from the pin lengthens the wire
# that the buffer drives to the pin, and moves the feed's wire with it, in steps of about a ps.
# Each tile off the aim tries its buffer up to 24 um either side of its pin, and keeps the
# place nearest the aim after legalization, within the slew aims.
set trim_steps {-24 -18 -12 -8 -5 -3 -1.5 1.5 3 5 8 12 18 24}
foreach tile $tiles buffer $tile_buffers cells $tile_cells {
    set error [tile_error $tile $tile_aim]
    if {abs($error) <= $tap_tolerance} continue
    lassign [$buffer getLocation] home_x home_y
    set input_net [[$buffer findITerm A] getNet]
    set best_y $home_y
    set best_error $error
    foreach step $trim_steps {
        $buffer setLocation $home_x [expr {$home_y + [ord::microns_to_dbu $step]}]
        estimate_parasitics -placement
        if {[worst_load_slew $input_net] > $feed_slew_aim} continue
        set trial [tile_error $tile $tile_aim]
        if {abs($trial) < abs($best_error)} {
            set best_error $trial
            set best_y [expr {$home_y + [ord::microns_to_dbu $step]}]
        }
    }
    $buffer setLocation $home_x $best_y
    puts [format "Tile clocks: %s buffer moved %.1f um along its channel, latest register %+.1f ps from the aim" \
        [$tile getName] [ord::dbu_to_microns [expr {$best_y - $home_y}]] $best_error]
}
detailed_placement
global_connect

# Remove the feeds and relays that no tile uses
foreach cells $tile_cells {
    foreach {inst net} [lrange $cells 1 end] {
        if {[[$inst findITerm A] getNet] eq "NULL"} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}
detailed_placement
global_connect
foreach tile $tiles buffer $tile_buffers error [tile_errors $tiles] {
    set pin_box [[$tile findITerm core_clk] getBBox]
    lassign [$buffer getLocation] buffer_x buffer_y
    puts [format "Tile clocks: %s latest register %+.1f ps from the aim after placement, buffer %.1f um from its pin" \
        [$tile getName] $error [ord::dbu_to_microns [expr {abs($buffer_x - [$pin_box xMin]) + abs($buffer_y - [$pin_box yMin])}]]]
}

# Hold the tree's buffers in place
# Setup repair moves cells off sagging supply rails and along late paths, clock buffers too,
# and legalization moves them for the hold buffers; either stretched trunk wires.
set fixed 0
foreach inst [$block_db getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
puts "Clock tree: $fixed buffers held in place"

# Count port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack "the tree"
report_clock_tree "the tree"
report_tile_clocks "the tree"

# Repair setup, then hold at both corners
# The hold margin is left for flat timing, which reads hold at the tiles' pins and inside them
# a few ps worse than the top and the tile do alone.
set hold_margin 10
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin $hold_margin

# Win back what clearing the channels costs
# Setup repair can rebuild logic in a channel, and a gate moved from there to the channel's end
# lost over 100 ps on the path from the tiles' results to the collector's clock gate. A second
# repair that only sizes, buffers and swaps pins builds no logic.
if {[clear_channels]} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 20 -sequence {size buffer swap}
    repair_timing -hold -hold_margin $hold_margin
    clear_channels
}

# Buffer the scan enable's tree for slew
# Case analysis holds scan_en in both modes, so the timer reads no slew on its nets, but
# sign-off judges them. Repair them with the hold lifted, with a margin for sign-off's
# extraction, then read the constraints again. At a margin of 10% a buffer in the south strip
# drove tile 4's pin and a buffer 74 um up the stage's channel at 166 ps in sign-off, over the
# tile's limit of 156 ps (run haro_rast-45), so the margin is 25%.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 25
read_constraints $func_sdc
set_propagated_clock [all_clocks]
clear_channels
detailed_placement
global_connect

# Check and report
check_placement -verbose
check_supplies
estimate_parasitics -placement
report_corner_slack "clock tree repair"
report_clock_tree "clock tree repair"
report_tile_clocks "clock tree repair"
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
print_vt_shares "clock tree"

write_db $::env(STAGE_OUTPUT)
