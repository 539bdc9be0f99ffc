# Top LEF cut off inside its pins
# Fails: unparsed
# Everything from result_last on is lost.
/^  PIN result_last$/,$d
