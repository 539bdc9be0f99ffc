# Top LEF with a rectangle that lacks a coordinate
# Fails: unparsed
# core_clk's rectangle loses its last value.
/^  PIN core_clk$/,/^  END core_clk$/s/RECT  158\.976 0 159 0\.084 ;/RECT  158.976 0 159 ;/
