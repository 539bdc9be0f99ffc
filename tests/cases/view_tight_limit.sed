# Tighten the data inputs' edge limit in a tile view from 55 ps to 30 ps
s/^\(\s*max_transition : \)55;/\130;/
