# Compact top, clock tree stage

source [file join flow haro_rast cts.tcl]
