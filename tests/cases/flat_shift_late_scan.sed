# Resolved shift-mode top constraints with the scan inputs' outside maximum raised from 2 to 9.9 ns
# Fails: the whole scan_in paths into the tiles over the 10 ns shift period, while the top's part,
# which the shift mode does not judge against the tile's budget, raises no failure of its own
/-max .*\[get_ports {scan_in\[[0-9]*\]}\]/s/^set_input_delay [0-9.]*/set_input_delay 9900.000000/
