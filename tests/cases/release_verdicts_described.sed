# Rebuild whose described case line gives a verdict ahead of the one it expects
# Fails: unparsed
s/^Case spares_joined_table: the top as built against the case's table, expecting FAIL$/Case spares_joined_table: the top FAILED against the case's table, expecting FAIL/
