# Tile abstract with release 2.0's obstruction beside rec_data[55]
# Fails: tile pins
# The block of the tile's wires starts one track above the pin and reaches past the pins' ends.
/^  OBS/,/^  END/s/^\(    LAYER M4 ;\)$/\1\n     RECT  0.137 36.048 1.213 36.792 ;/
