# Compact top LEF with a supply strap off the die
# Fails: supply
# The easternmost VDD strap on M9 moves 4 um east, past the east edge; its ends stay.
/^  PIN VDD$/,/^  END VDD$/s/RECT  326\.28 0 327\.88 238\.68 ;/RECT  330.28 0 331.88 238.68 ;/
