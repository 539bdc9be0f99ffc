# Bad case of the SRAM model test: an edge with ce_in low reads the addressed word
s/^            rd_out <= words\[addr_in\];$/&\n        end else if (ce_in === 1'b0) begin\n            rd_out <= words[addr_in];/
