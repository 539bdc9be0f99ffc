# Compact table made for a floorplan with the array one macro step further east
# Edits: table
# Fails: table
# The table's record of the compact floorplan gives the array at x 58.752 um.
s/^\(# Compact floorplan: die .* um, array at x \)[0-9.]* um$/\158.752 um/
