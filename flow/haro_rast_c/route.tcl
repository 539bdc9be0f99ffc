# Compact top, routing stage

source [file join flow haro_rast route.tcl]
