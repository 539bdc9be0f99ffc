# Tile budgets with the result data's outside minimum raised to 40 ps
# Fails: the top's part of the result data's hold paths under the tile's minimum, while the tile's
# part, which may now go down to -32 ps, stays within it
/-min .*get_ports {res_bank res_slot res_data}/s/-min \([-0-9]*\)/-min 40/
