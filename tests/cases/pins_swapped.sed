# Top LEF with two pins swapped along the edge
# Fails: order
# result_data[0] and result_data[1] take each other's place.
/^  PIN result_data\[0\]$/,/^  END result_data\[0\]$/s/111\.168 354\.942 111\.2 ;/111.424 354.942 111.456 ;/
/^  PIN result_data\[1\]$/,/^  END result_data\[1\]$/s/111\.424 354\.942 111\.456 ;/111.168 354.942 111.2 ;/
