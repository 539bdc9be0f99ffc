# Top power grid

source [file join flow $::env(BLOCK) setup.tcl]
read_db $::env(STAGE_INPUT)

# Join every supply pin to VDD and VSS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Read the tile's supply straps on M6, as {net bottom top} in um from its origin
proc tile_straps {master} {
    set straps {}
    foreach net {VDD VSS} {
        foreach mpin [[$master findMTerm $net] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M6"} {
                    lappend straps [list $net [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
                }
            }
        }
    }
    lsort -real -index 1 $straps
}
set tile [[ord::get_db] findMaster $tile_master]
set straps [tile_straps $tile]
lassign [lindex $straps 0] first_net first_bottom first_top
lassign [lindex $straps 1] second_net second_bottom second_top
set strap_pitch [expr {[lindex [lsearch -all -inline -index 0 $straps $first_net] 1 1] - $first_bottom}]
puts [format "Tile straps: %d on M6, %s first at %.3f um, pitch %.3f um" [llength $straps] $first_net $first_bottom $strap_pitch]

# Core grid
# Rails on M1 and M2 rise to M5 straps, which join M8 by stacked vias, so M6 and M7 stay
# free for signals. M8 keeps the tiles' strap pitch and M9 crosses the die, both wide, since
# they spread each bump's current to the tiles and hold the top's pins. Cut pitches keep the
# stacked vias within the kit's cut spacing on V5 to V8, and the M9 straps keep the 1 um that
# the kit asks between wide straps on a long run. The stacks from M5 to M8 have two rows of
# cuts: at the M8 strap's full width, their M6 landings stood 1.5 um tall against the kit's
# 0.64 um, and their V7 rows outran the M7 landing that V6 gives.
set wide_width 1.6
set wide_spacing 1.1
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width $wide_width -spacing $wide_spacing -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid top -layer M9 -width $wide_width -spacing 1.0 -pitch 5.2 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: M8 straps over their M6 straps, joined through M7 stripes
# Each of these M8 straps is wider than the M6 strap below and grows away from its neighbour,
# so the pair keeps the tile's own spacing; pdngen's offset is a strap's centre. A wide strap
# in each gap between pairs, of either rail in turn, joins only M9 and carries current across;
# it keeps the kit's 0.5 um spacing of wide M8 from the pairs.
# M6 and M8 are joined where thin M7 stripes cross both, every 5.12 um along each strap and of
# either rail in turn. Vias along the whole overlap of the parallel straps would lay an M7 bar
# across the tile at every strap and close M7 to the vertical wires over the array; the
# stripes take one M7 track in sixteen. Their centres lie on M7 tracks.
set pair_width 0.48
set pair_spacing [expr {$second_bottom - $first_top}]
set gap_centre [expr {($second_bottom + $first_top + $strap_pitch) / 2}]
set gap [expr {$first_top + $strap_pitch - $second_bottom - 2 * $pair_width}]
if {$gap < $wide_width + 1.0} {
    error [format "the gap of %.3f um between the tile's strap pairs leaves no room for a wide M8 strap" $gap]
}
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE
add_pdn_stripe -grid tiles -layer M8 -width $pair_width -spacing $pair_spacing -pitch $strap_pitch \
    -offset [expr {$first_top - $pair_width / 2}] -starts_with [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}]
add_pdn_stripe -grid tiles -layer M8 -width $wide_width -pitch [expr {2 * $strap_pitch}] -nets VDD -offset $gap_centre
add_pdn_stripe -grid tiles -layer M8 -width $wide_width -pitch [expr {2 * $strap_pitch}] -nets VSS \
    -offset [expr {$gap_centre + $strap_pitch}]
set link_width 0.16
set link_pitch 10.24
add_pdn_stripe -grid tiles -layer M7 -width $link_width -spacing [expr {$link_pitch / 2 - $link_width}] \
    -pitch $link_pitch -offset 2.576
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 rails join the M5 straps
define_pdn_grid -name srams -macro -cells $sram_masters -voltage_domains CORE -halo 2.0
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# Join each channel's M8 straps to the tiles' M8 straps beside them
# pdngen cuts the core grid's M8 at the tiles and trims each piece in a channel to its last via,
# so a piece reaches only the M9 straps over its own channel. In the channel stage's channel the
# only VDD strap on M9 lies under no bump and meets the rest of the grid only in the row channel
# and at the die's south edge, so the channel's northern half hung from one M9 strap fed from
# 110 um away and read up to 2.15% of drop (run haro_rast-42). Each piece now meets, on M8, the
# tile strap of its rail that lies on its row on either side within a channel's width, and the
# tile straps meet M9 every 5.2 um. A joint that would come within the kit's 0.5 um spacing of
# wide M8 from the other rail is left out.
set block_db [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set joint_spacing [ord::microns_to_dbu 0.5]
set joint_overlap [ord::microns_to_dbu 0.2]

# Set each joint a step in from both straps' edges
# The tile straps' edges lie 13 nm from the channel pieces', and a joint on either edge left a
# 13 nm step in the other strap's outline, under the kit's 40 nm minimum step on M8.
set joint_step [ord::microns_to_dbu 0.05]
set joint_least [ord::microns_to_dbu 0.2]
set joint_reach [ord::microns_to_dbu $tile_channel]
set tile_boxes [lmap inst [$block_db getInsts] {
    if {[$inst getMaster] ne $tile} continue
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set m8_shapes {}
foreach net {VDD VSS} {
    foreach swire [[$block_db findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $m8} continue
            set on_tile 0
            foreach box $tile_boxes {
                lassign $box x1 y1 x2 y2
                if {[$shape xMin] >= $x1 && [$shape xMax] <= $x2 && [$shape yMin] >= $y1 && [$shape yMax] <= $y2} {
                    set on_tile 1
                }
            }
            lappend m8_shapes [list $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $on_tile]
        }
    }
}
set joints {}
set crowded 0
foreach piece $m8_shapes {
    lassign $piece net px1 py1 px2 py2 on_tile
    if {$on_tile} continue
    foreach strap $m8_shapes {
        lassign $strap strap_net sx1 sy1 sx2 sy2 strap_on_tile
        set bottom [expr {max($py1, $sy1) + $joint_step}]
        set top [expr {min($py2, $sy2) - $joint_step}]
        if {!$strap_on_tile || $strap_net ne $net || $top - $bottom < $joint_least} continue
        if {$sx2 < $px1 && $px1 - $sx2 <= $joint_reach} {
            set joint [list [expr {$sx2 - $joint_overlap}] $bottom [expr {$px1 + $joint_overlap}] $top]
        } elseif {$sx1 > $px2 && $sx1 - $px2 <= $joint_reach} {
            set joint [list [expr {$px2 - $joint_overlap}] $bottom [expr {$sx1 + $joint_overlap}] $top]
        } else {
            continue
        }

        # Keep the other rail's wide straps at their spacing
        lassign $joint jx1 jy1 jx2 jy2
        set clear 1
        foreach other $m8_shapes {
            lassign $other other_net ox1 oy1 ox2 oy2
            if {$other_net ne $net && $ox1 < $jx2 + $joint_spacing && $ox2 > $jx1 - $joint_spacing \
                    && $oy1 < $jy2 + $joint_spacing && $oy2 > $jy1 - $joint_spacing} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend joints [list $net {*}$joint]
        } else {
            incr crowded
        }
    }
}
foreach joint $joints {
    lassign $joint net x1 y1 x2 y2
    odb::dbSBox_create [lindex [[$block_db findNet $net] getSWires] 0] $m8 $x1 $y1 $x2 $y2 STRIPE
}
foreach net {VDD VSS} {
    puts [format "Channel straps: %d %s joints on M8 to the tiles' straps" [llength [lsearch -all -index 0 $joints $net]] $net]
}
puts "Channel straps: $crowded joints left out for the other rail's spacing"
if {![llength [lsearch -all -index 0 $joints VDD]]} {
    error "no channel strap of VDD is joined to a tile's strap"
}

# Check that every tile strap has its vias
# A strap is joined when a via from M6 of its net lies within its height over the tile.
set m6_vias {}
foreach net {VDD VSS} {
    foreach swire [[$block_db findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} continue
            set via [$shape getBlockVia]
            if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M6"} {
                lappend m6_vias [list $net [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
            }
        }
    }
}
set faults 0
foreach inst [$block_db getInsts] {
    if {[$inst getMaster] ne $tile} continue
    set box [$inst getBBox]
    set origin_y [ord::dbu_to_microns [$box yMin]]
    set joined 0
    foreach strap $straps {
        lassign $strap net bottom top
        set low [ord::microns_to_dbu [expr {$origin_y + $bottom}]]
        set high [ord::microns_to_dbu [expr {$origin_y + $top}]]
        foreach via $m6_vias {
            lassign $via via_net x1 x2 y1 y2
            if {$via_net eq $net && $x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= $low && $y2 <= $high} {
                incr joined
                break
            }
        }
    }
    if {$joined != [llength $straps]} {
        puts "Tile [$inst getName]: $joined of [llength $straps] M6 straps reach M8"
        incr faults
    }
}
if {$faults} {
    error "$faults tiles are not fully joined to the grid"
}
puts "Tiles: every M6 strap of every tile reaches M8"

check_supplies
write_db $::env(STAGE_OUTPUT)
