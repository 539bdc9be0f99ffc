# Rebuild whose log lacks the channel check's verdict
# Fails: missing
/^pass channels: /d
