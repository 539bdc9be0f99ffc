# Top LEF with a pin of the wrong direction
# Fails: direction
# result_ready becomes an output.
/^  PIN result_ready$/,/^  END result_ready$/s/DIRECTION INPUT ;/DIRECTION OUTPUT ;/
