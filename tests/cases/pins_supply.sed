# Top LEF with a supply strap moved
# Fails: supply
# The easternmost VDD strap on M9 moves 1 um west; its ends stay.
/^  PIN VDD$/,/^  END VDD$/s/RECT  352\.28 0 353\.88 238\.68 ;/RECT  351.28 0 352.88 238.68 ;/
