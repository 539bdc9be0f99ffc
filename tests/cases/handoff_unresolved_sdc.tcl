# Tile hand-off with the project's own constraints in place of the resolved ones
# Fails: view
# Session: rast_tile func SS

# Replace the link by the constraints as the flow reads them
set sdc [file join $::env(CASE_COPY) rast_tile rast_tile_func.sdc]
file delete $sdc
file copy constraints/rast_tile/func.sdc $sdc
puts "Replaced $sdc by constraints/rast_tile/func.sdc"
