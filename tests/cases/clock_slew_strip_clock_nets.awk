# Clock slew case, SPEF without the clock tree's nets

# Map the SPEF's net indices to names
/^\*NAME_MAP/ { in_map = 1 }
/^\*PORTS/ { in_map = 0 }
in_map && /^\*[0-9]+ / { names[$1] = $2 }

# Drop the clock port's net and every net of the tree's buffers
/^\*D_NET/ {
    net = ($2 in names) ? names[$2] : $2
    dropping = (net == "core_clk" || net ~ /^clknet_/)
}
!dropping { print }
/^\*END/ { dropping = 0 }
