# Tile budgets with the reset's maximum on a plain clock
# Fails: an unparsed budget line
/-max .*get_ports rst_n/s/{\*}\$outside/-clock core_clk/
