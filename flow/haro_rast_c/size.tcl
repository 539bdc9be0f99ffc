# Compact top, power sizing stage

source [file join flow haro_rast size.tcl]
