# Tile power grid

source [file join flow rast_tile setup.tcl]
read_db $::env(STAGE_INPUT)

# Join every supply pin to VDD and VSS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, pins on the M6 straps
# pdngen cuts the M6 straps at the band's blockage, so the band carries no supply. Cells in the
# band are fed through M5 alone, so its straps stand at half the M6 pitch and are 0.216 um wide,
# the width table's next step over 0.12 um, to hold the drop under the tile's 1.2% share at
# 1.2 GHz (1.47% at the centre of the band with 0.12 um straps).
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

check_supplies
write_db $::env(STAGE_OUTPUT)
