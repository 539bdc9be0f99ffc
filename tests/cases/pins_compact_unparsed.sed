# Compact top LEF with a rectangle that lacks a coordinate
# Fails: unparsed
# core_clk's rectangle loses its last value.
/^  PIN core_clk$/,/^  END core_clk$/s/RECT  148\.608 0 148\.632 0\.084 ;/RECT  148.608 0 148.632 ;/
