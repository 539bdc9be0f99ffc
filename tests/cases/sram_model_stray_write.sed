# Bad case of the SRAM model test: a write also stores its word at the address with bit 6 flipped
s/^\( *\)words\[addr_in\] <= wd_in;/&\n\1words[addr_in ^ 8'd64] <= wd_in;/
