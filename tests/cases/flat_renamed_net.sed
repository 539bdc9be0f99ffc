# Tile netlist with one net renamed throughout
# Fails: the tile's SPEF names a net that the netlist no longer has
s/\<_00100_\>/_00100_renamed/g
