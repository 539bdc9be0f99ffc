# Compact top, Vt recovery stage

source [file join flow haro_rast recover.tcl]
