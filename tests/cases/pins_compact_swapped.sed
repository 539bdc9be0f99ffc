# Compact top LEF with two pins swapped along the edge
# Fails: order
# scan_in[0] and scan_in[1] take each other's place on the south edge.
/^  PIN scan_in\[0\]$/,/^  END scan_in\[0\]$/s/RECT  136\.8 0 136\.824 0\.084 ;/RECT  136.896 0 136.92 0.084 ;/
/^  PIN scan_in\[1\]$/,/^  END scan_in\[1\]$/s/RECT  136\.896 0 136\.92 0\.084 ;/RECT  136.8 0 136.824 0.084 ;/
