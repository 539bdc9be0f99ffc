# Clock slew case, clock gate cut by a constraint

# Disable the arcs of one of the tile's clock gates
# The timer then carries no clock past it, while its pins still belong to the tree.
source constraints/rast_tile/func.sdc
set_disable_timing [lindex [get_cells -filter "ref_name =~ ICG*" *] 0]
