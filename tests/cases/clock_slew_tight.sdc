# Clock slew case, tight clock-path limit

# Tighten the tile's clock-path limit below every pin's slew
source constraints/rast_tile/func.sdc
set_max_transition 20 -clock_path [all_clocks]
