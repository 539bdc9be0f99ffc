# Top LEF with a taller die
# Fails: die
# The die grows by two rows of 1.08 um.
s/^  SIZE 354\.942 BY 238\.68 ;$/  SIZE 354.942 BY 240.84 ;/
