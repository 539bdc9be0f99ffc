# Top LEF with one pin moved
# Fails: place
# splat_in_valid moves two M6 tracks north.
/^  PIN splat_in_valid$/,/^  END splat_in_valid$/s/RECT  0 144\.896 0\.069 144\.928 ;/RECT  0 145.024 0.069 145.056 ;/
