# Tile run for release 1.1
# Release 1.0's tile layout and RTL, tested by the main testbench of release 1.1, so that the
# levels check of the changed top reads a tile run made with the same bench.
include = "signoff/rast_tile.toml"
