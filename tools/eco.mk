# Tool commands of the metal-only ECO

# Mapping of a change onto the spare kinds, settings in SPARE_MAP_* variables
map_spares = gatesyn tools/spare_map.tcl
