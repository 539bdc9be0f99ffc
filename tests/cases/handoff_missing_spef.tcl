# Tile hand-off without its fast parasitics
# Fails: view
# Session: rast_tile func FF

# Remove the link to one SPEF
set spef [file join $::env(CASE_COPY) rast_tile rast_tile_ff.spef]
file delete $spef
puts "Removed $spef"
