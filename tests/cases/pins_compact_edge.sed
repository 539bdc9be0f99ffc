# Compact top LEF with a pin on another edge
# Fails: edge
# result_valid moves from the east edge to the west edge at the same height, on M6.
/^  PIN result_valid$/,/^  END result_valid$/s/RECT  330\.519 143\.488 330\.588 143\.52 ;/RECT  0 143.488 0.069 143.52 ;/
