# Compact top, final stage

source [file join flow haro_rast final.tcl]
