# Top LEF with a pin missing
# Fails: missing
# result_last is deleted.
/^  PIN result_last$/,/^  END result_last$/d
