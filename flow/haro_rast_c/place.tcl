# Compact top, placement stage

source [file join flow haro_rast place.tcl]
