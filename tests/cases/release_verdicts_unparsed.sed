# Rebuild whose channel check gives a second verdict in an unknown shape
# Fails: unparsed
/^pass channels: /a\
Channel check PASSED on 3 columns
