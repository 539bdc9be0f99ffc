# Top LEF with one pin on another layer
# Fails: layer
# result_valid keeps its rectangle, on M4 instead of M6.
/^  PIN result_valid$/,/^  END result_valid$/s/LAYER M6 ;/LAYER M4 ;/
