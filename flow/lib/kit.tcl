# ASAP7 kit files

set kit_platform [file join $::env(FLOW_HOME) platforms asap7]
set kit_lib_dir [file join $kit_platform lib NLDM]
set kit_lef_dir [file join $kit_platform lef]

set kit_tech_lef [file join $kit_lef_dir asap7_tech_1x_201209.lef]
set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_R

# Threshold flavours by suffix
set kit_vt_names {R RVT L LVT SL SLVT}

# Corners: slow for setup, fast for hold
set kit_corners {slow SS fast FF typical TT}

# Give the cell name suffixes of some flavours
proc kit_vt_suffixes {vts} {
    global kit_vt_names
    lmap vt $vts { lindex $kit_vt_names [expr {[lsearch -exact $kit_vt_names $vt] - 1}] }
}

# List the cell LEFs of some flavours
proc kit_cell_lefs {vts} {
    global kit_lef_dir
    lmap suffix [kit_vt_suffixes $vts] { file join $kit_lef_dir asap7sc7p5t_28_${suffix}_1x_220121a.lef }
}

# List the Liberty files of some flavours at one process corner
proc kit_liberty {process vts} {
    global kit_lib_dir
    set files {}
    foreach vt $vts {
        lappend files [file join $kit_lib_dir asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib]
        lappend files [file join $kit_lib_dir asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz]
        foreach group {AO OA SIMPLE} {
            lappend files [file join $kit_lib_dir asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz]
        }
    }
    return $files
}

# Cells kept out of every netlist
# Small cells crowd the pins, DFFHQx4 has no scan twin, and only rising-edge flops without
# an asynchronous reset have one.
set kit_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_*
    DFFLQ*
    DFFASRHQN*
    DHLx*
    DLLx*
}

# Cells kept out of synthesis alone
# Scan flops come from the swap before the floorplan.
set kit_synthesis_dont_use {
    SDF*
}

# Scan twins of the flops that synthesis uses
set kit_scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set kit_scan_flops SDFHx*
