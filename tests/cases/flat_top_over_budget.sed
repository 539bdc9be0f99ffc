# Tile budgets with the broadcast's outside maximum lowered to 400 ps
# Fails: the top's part of the broadcast over the tile's budget, while the tile's part, which now
# has 403 ps, stays within it
/get_ports rec_\*/s/-max \([0-9]*\)/-max 400/
