# Rebuild in which make stopped on a target after the last check
# Fails: new
$a\
make[1]: *** [signoff.mk:60: clock-slew-rast_tile-func-SS] Error 1
