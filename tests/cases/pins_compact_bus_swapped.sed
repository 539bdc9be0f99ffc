# Compact top LEF with two bus bits swapped along the edge
# Fails: order
# result_data[0] and result_data[1] take each other's place on the east edge.
/^  PIN result_data\[0\]$/,/^  END result_data\[0\]$/s/RECT  330\.518 111\.168 330\.588 111\.2 ;/RECT  330.518 111.424 330.588 111.456 ;/
/^  PIN result_data\[1\]$/,/^  END result_data\[1\]$/s/RECT  330\.518 111\.424 330\.588 111\.456 ;/RECT  330.518 111.168 330.588 111.2 ;/
