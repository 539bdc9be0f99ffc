# Compact top LEF with a pin left at release 2.4's place
# Fails: place
# apb_prdata[10], the easternmost APB pin, stays 10.368 um east of its table place.
/^  PIN apb_prdata\[10\]$/,/^  END apb_prdata\[10\]$/s/RECT  56\.928 0 56\.952 0\.084 ;/RECT  67.296 0 67.32 0.084 ;/
