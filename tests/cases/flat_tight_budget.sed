# Tile budgets with the broadcast's outside maximum raised by 100 ps
# Fails: the broadcast's inside part over its budget
/get_ports rec_\*/s/-max \([0-9]*\)/-max 760/
