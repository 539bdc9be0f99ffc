# Top LEF with two pins written in another order
# Fails: sequence
# apb_clk is written after apb_paddr[0], with both shapes unchanged.
/^  PIN apb_clk$/,/^  END apb_clk$/{
H
d
}
/^  END apb_paddr\[0\]$/{
G
s/\n\n/\n/
}
