# Libraries, corners and RC

source [file join flow lib kit.tcl]
source [file join flow lib scan.tcl]
source [file join flow lib vt.tcl]
source [file join flow lib checks.tcl]

# Read the timing views, slow and fast
# Synthesis takes RVT and LVT; repair may also use SLVT, and a later recovery swaps back.
set flow_vts {RVT LVT SLVT}
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach lib [kit_liberty $process $flow_vts] {
        read_liberty -corner $corner $lib
    }
}

# Read the technology and cell LEFs
read_lef $kit_tech_lef
foreach lef [kit_cell_lefs $flow_vts] {
    read_lef $lef
}

# Bar cells that have no place in the layout
set_dont_use $kit_dont_use

# Set wire RC from the kit's fitted values
# Clock wires are taken on M5, where the tree is routed, and not at the kit's default.
source [file join $kit_platform setRC.tcl]
set_wire_rc -clock -layer M5
