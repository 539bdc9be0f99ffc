# Vt shares of a database

set block_name $::env(BLOCK)
source [file join flow $block_name setup.tcl]
read_db $::env(CHECK_DB)
print_vt_shares [file tail $::env(CHECK_DB)]
