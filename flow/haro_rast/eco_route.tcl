# Top metal-only ECO routing

# The router reroutes neighbours of the nets that it is given, so it works on a copy of the
# design in which every other net is special, with its wires as special wires that nothing
# may move. Only the changed nets' wiring is taken back into the design afterwards. The copy
# is read from DEF, as the database reader refuses special wires on a routed design.
source [file join flow haro_rast setup.tcl]
read_def $::env(ECO_OPEN_DEF)
set db_block [ord::get_db_block]
set report_dir [file join $::env(STAGE_DIR) reports]
file mkdir $report_dir

# Read the changed nets
set changed {}
set handle [open $::env(ECO_NETS)]
foreach name [split [string trim [read $handle]] "\n"] {
    dict set changed $name 1
}
close $handle
puts "ECO route: [dict size $changed] changed nets"

# Hold every other net in place
set held 0
set held_shapes 0
set shape [odb::dbShape]
foreach net [$db_block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]

        # Copy the segments, whose shapes already hold their extensions
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            incr held_shapes
        }

        # Copy the vias at the decoder's points
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {1} {
            set step [$decoder next]
            if {$step == $odb::dbWireDecoder_END_DECODE} break
            if {$step == $odb::dbWireDecoder_TECH_VIA} {
                lassign [$decoder getPoint] x y
                odb::dbSBox_create $swire [$decoder getTechVia] $x $y NONE
                incr held_shapes
            } elseif {$step == $odb::dbWireDecoder_VIA} {
                lassign [$decoder getPoint] x y
                odb::dbSBox_create $swire [$decoder getVia] $x $y NONE
                incr held_shapes
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "ECO route: $held nets held with $held_shapes shapes"

# Space the changed nets widely
# They run some 60 um between the APB block and its spare cluster, driven by the spares' small
# gates, so twice the spacing keeps their capacitance, and so their slew, down. Ties and clock
# nets keep their rules.
create_ndr -name eco_spacing -spacing {M2:M5 *2} -width {M2:M5 *2}
set spaced 0
foreach name [dict keys $changed] {
    set net [$db_block findNet $name]
    if {[string match spare_* $name] || [$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
    assign_ndr -ndr eco_spacing -net $name
    incr spaced
}
puts "ECO route: $spaced changed nets at twice the spacing"

# Route the changed nets on the lowest layers that reach every pin
# The top's signal pins stand on M5, so the changed nets may climb to M5 and no higher.
set_routing_layers -signal $::env(ECO_LAYERS) -clock $::env(ECO_LAYERS)
global_route -verbose
detailed_route -output_drc [file join $report_dir eco_route_drc.rpt] -verbose 1
set violations [detailed_route_num_drvs]
puts "ECO route: detailed route left $violations violations"
if {$violations > 0} {
    error "ECO route: $violations routing violations remain, see [file join $report_dir eco_route_drc.rpt]"
}

# Report the layers that the changed nets use
set layers {}
foreach name [dict keys $changed] {
    set net [$db_block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set layer [[[$shape getTechVia] getBottomLayer] getName]/[[[$shape getTechVia] getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        dict incr layers $layer
    }
}
puts "ECO route: shapes of the changed nets by layer: $layers"
write_def $::env(ECO_ROUTED_DEF)
