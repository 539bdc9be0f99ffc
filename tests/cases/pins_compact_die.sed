# Compact top LEF with a taller die
# Fails: die
# The die grows by two rows of 1.08 um.
s/^  SIZE 330\.588 BY 238\.68 ;$/  SIZE 330.588 BY 240.84 ;/
