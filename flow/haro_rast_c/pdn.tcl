# Compact top power grid

source [file join flow haro_rast pdn.tcl]
