# Mapping of a metal-only change onto the spare kinds

# Read the settings from make
source [file join flow lib kit.tcl]
source [file join flow lib spares.tcl]
set_thread_count 1

# Read the spares' Vt at the slow corner
foreach lib [kit_liberty SS RVT] {
    read_liberty $lib
}

# Offer only the gate kinds of a spare cluster
# Ties stay where they are and the flops come from the plan, so neither is offered.
set kinds {}
foreach {kind cell count} $spare_cluster {
    if {$kind in {tie_lo tie_hi flop}} continue
    lappend kinds $cell$spare_vt_suffix
}
set_dont_use *
unset_dont_use $kinds
puts "spare_map: offering [join $kinds {, }]"

# Build for the fewest cells and write
read_verilog $::env(SPARE_MAP_INPUT)
link_design eco_logic
set_port_buffer -none
synthesize -goal area
report_cell_usage
write_verilog -noattr $::env(SPARE_MAP_OUTPUT)
