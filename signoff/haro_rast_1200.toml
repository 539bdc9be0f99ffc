include = ["signoff/haro_rast_1200.limits.toml", "signoff/haro_rast.common.toml"]
design = "designs/haro_rast.json"

# Layout, without its extension, and the tile's views
# make recovery judges the routed layout before Vt recovery with -D layout=PATH, and make
# test-view-limit judges the top against views with a tighter input limit with -D tile_views=PATH.
[vars]
layout = "build/haro_rast/final"
tile_views = "build/rast_tile/abstract"

[files]
synth = "build/haro_rast/1_synth.v"
def = "$layout.def"
gds = "build/haro_rast/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "rast_tile"
lef = "build/rast_tile/abstract/rast_tile.lef"
gds = "build/rast_tile/final.gds"
lib = { slow = "$tile_views/rast_tile_ss.lib", typical = "$tile_views/rast_tile_tt.lib", fast = "$tile_views/rast_tile_ff.lib" }
report = "build/signoff/rast_tile_1200/report.json"

# Write data bits that no register takes
[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]",
         "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
         "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
         "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
         "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
         "apb_pwdata[31]"]
reason = "the writable bits are CTRL.ENABLE, bit 0, and ERROR's LIST_OVERFLOW and ACCESS_ERROR, bits 0 and 1; other bits ignore writes (interface, section Registers)"

[[mode]]
name = "func"
sdc = ["constraints/haro_rast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/haro_rast/shift.sdc"]

# Bumps of each rail on a 50 um pitch, fed along the M9 straps under each 16 um pad
# Written by scripts/power_sources.tcl from the part's grid (make BLOCK=haro_rast power-sources).
[power]
sources.VDD = [["M9", 20.280, 48.840], ["M9", 20.280, 52.840], ["M9", 20.280, 56.840], ["M9", 20.280, 60.840], ["M9", 20.280, 64.840], ["M9", 15.080, 48.840], ["M9", 15.080, 52.840], ["M9", 15.080, 56.840], ["M9", 15.080, 60.840], ["M9", 15.080, 64.840], ["M9", 9.880, 48.840], ["M9", 9.880, 52.840], ["M9", 9.880, 56.840], ["M9", 9.880, 60.840], ["M9", 9.880, 64.840], ["M9", 20.280, 98.840], ["M9", 20.280, 102.840], ["M9", 20.280, 106.840], ["M9", 20.280, 110.840], ["M9", 20.280, 114.840], ["M9", 15.080, 98.840], ["M9", 15.080, 102.840], ["M9", 15.080, 106.840], ["M9", 15.080, 110.840], ["M9", 15.080, 114.840], ["M9", 9.880, 98.840], ["M9", 9.880, 102.840], ["M9", 9.880, 106.840], ["M9", 9.880, 110.840], ["M9", 9.880, 114.840], ["M9", 20.280, 148.840], ["M9", 20.280, 152.840], ["M9", 20.280, 156.840], ["M9", 20.280, 160.840], ["M9", 20.280, 164.840], ["M9", 15.080, 148.840], ["M9", 15.080, 152.840], ["M9", 15.080, 156.840], ["M9", 15.080, 160.840], ["M9", 15.080, 164.840], ["M9", 9.880, 148.840], ["M9", 9.880, 152.840], ["M9", 9.880, 156.840], ["M9", 9.880, 160.840], ["M9", 9.880, 164.840], ["M9", 20.280, 198.840], ["M9", 20.280, 202.840], ["M9", 20.280, 206.840], ["M9", 20.280, 210.840], ["M9", 20.280, 214.840], ["M9", 15.080, 198.840], ["M9", 15.080, 202.840], ["M9", 15.080, 206.840], ["M9", 15.080, 210.840], ["M9", 15.080, 214.840], ["M9", 9.880, 198.840], ["M9", 9.880, 202.840], ["M9", 9.880, 206.840], ["M9", 9.880, 210.840], ["M9", 9.880, 214.840], ["M9", 72.280, 48.840], ["M9", 72.280, 52.840], ["M9", 72.280, 56.840], ["M9", 72.280, 60.840], ["M9", 72.280, 64.840], ["M9", 67.080, 48.840], ["M9", 67.080, 52.840], ["M9", 67.080, 56.840], ["M9", 67.080, 60.840], ["M9", 67.080, 64.840], ["M9", 61.880, 48.840], ["M9", 61.880, 52.840], ["M9", 61.880, 56.840], ["M9", 61.880, 60.840], ["M9", 61.880, 64.840], ["M9", 72.280, 98.840], ["M9", 72.280, 102.840], ["M9", 72.280, 106.840], ["M9", 72.280, 110.840], ["M9", 72.280, 114.840], ["M9", 67.080, 98.840], ["M9", 67.080, 102.840], ["M9", 67.080, 106.840], ["M9", 67.080, 110.840], ["M9", 67.080, 114.840], ["M9", 61.880, 98.840], ["M9", 61.880, 102.840], ["M9", 61.880, 106.840], ["M9", 61.880, 110.840], ["M9", 61.880, 114.840], ["M9", 72.280, 148.840], ["M9", 72.280, 152.840], ["M9", 72.280, 156.840], ["M9", 72.280, 160.840], ["M9", 72.280, 164.840], ["M9", 67.080, 148.840], ["M9", 67.080, 152.840], ["M9", 67.080, 156.840], ["M9", 67.080, 160.840], ["M9", 67.080, 164.840], ["M9", 61.880, 148.840], ["M9", 61.880, 152.840], ["M9", 61.880, 156.840], ["M9", 61.880, 160.840], ["M9", 61.880, 164.840], ["M9", 72.280, 198.840], ["M9", 72.280, 202.840], ["M9", 72.280, 206.840], ["M9", 72.280, 210.840], ["M9", 72.280, 214.840], ["M9", 67.080, 198.840], ["M9", 67.080, 202.840], ["M9", 67.080, 206.840], ["M9", 67.080, 210.840], ["M9", 67.080, 214.840], ["M9", 61.880, 198.840], ["M9", 61.880, 202.840], ["M9", 61.880, 206.840], ["M9", 61.880, 210.840], ["M9", 61.880, 214.840], ["M9", 119.080, 48.840], ["M9", 119.080, 52.840], ["M9", 119.080, 56.840], ["M9", 119.080, 60.840], ["M9", 119.080, 64.840], ["M9", 113.880, 48.840], ["M9", 113.880, 52.840], ["M9", 113.880, 56.840], ["M9", 113.880, 60.840], ["M9", 113.880, 64.840], ["M9", 108.680, 48.840], ["M9", 108.680, 52.840], ["M9", 108.680, 56.840], ["M9", 108.680, 60.840], ["M9", 108.680, 64.840], ["M9", 119.080, 98.840], ["M9", 119.080, 102.840], ["M9", 119.080, 106.840], ["M9", 119.080, 110.840], ["M9", 119.080, 114.840], ["M9", 113.880, 98.840], ["M9", 113.880, 102.840], ["M9", 113.880, 106.840], ["M9", 113.880, 110.840], ["M9", 113.880, 114.840], ["M9", 108.680, 98.840], ["M9", 108.680, 102.840], ["M9", 108.680, 106.840], ["M9", 108.680, 110.840], ["M9", 108.680, 114.840], ["M9", 119.080, 148.840], ["M9", 119.080, 152.840], ["M9", 119.080, 156.840], ["M9", 119.080, 160.840], ["M9", 119.080, 164.840], ["M9", 113.880, 148.840], ["M9", 113.880, 152.840], ["M9", 113.880, 156.840], ["M9", 113.880, 160.840], ["M9", 113.880, 164.840], ["M9", 108.680, 148.840], ["M9", 108.680, 152.840], ["M9", 108.680, 156.840], ["M9", 108.680, 160.840], ["M9", 108.680, 164.840], ["M9", 119.080, 198.840], ["M9", 119.080, 202.840], ["M9", 119.080, 206.840], ["M9", 119.080, 210.840], ["M9", 119.080, 214.840], ["M9", 113.880, 198.840], ["M9", 113.880, 202.840], ["M9", 113.880, 206.840], ["M9", 113.880, 210.840], ["M9", 113.880, 214.840], ["M9", 108.680, 198.840], ["M9", 108.680, 202.840], ["M9", 108.680, 206.840], ["M9", 108.680, 210.840], ["M9", 108.680, 214.840], ["M9", 171.080, 48.840], ["M9", 171.080, 52.840], ["M9", 171.080, 56.840], ["M9", 171.080, 60.840], ["M9", 171.080, 64.840], ["M9", 165.880, 48.840], ["M9", 165.880, 52.840], ["M9", 165.880, 56.840], ["M9", 165.880, 60.840], ["M9", 165.880, 64.840], ["M9", 160.680, 48.840], ["M9", 160.680, 52.840], ["M9", 160.680, 56.840], ["M9", 160.680, 60.840], ["M9", 160.680, 64.840], ["M9", 171.080, 98.840], ["M9", 171.080, 102.840], ["M9", 171.080, 106.840], ["M9", 171.080, 110.840], ["M9", 171.080, 114.840], ["M9", 165.880, 98.840], ["M9", 165.880, 102.840], ["M9", 165.880, 106.840], ["M9", 165.880, 110.840], ["M9", 165.880, 114.840], ["M9", 160.680, 98.840], ["M9", 160.680, 102.840], ["M9", 160.680, 106.840], ["M9", 160.680, 110.840], ["M9", 160.680, 114.840], ["M9", 171.080, 148.840], ["M9", 171.080, 152.840], ["M9", 171.080, 156.840], ["M9", 171.080, 160.840], ["M9", 171.080, 164.840], ["M9", 165.880, 148.840], ["M9", 165.880, 152.840], ["M9", 165.880, 156.840], ["M9", 165.880, 160.840], ["M9", 165.880, 164.840], ["M9", 160.680, 148.840], ["M9", 160.680, 152.840], ["M9", 160.680, 156.840], ["M9", 160.680, 160.840], ["M9", 160.680, 164.840], ["M9", 171.080, 198.840], ["M9", 171.080, 202.840], ["M9", 171.080, 206.840], ["M9", 171.080, 210.840], ["M9", 171.080, 214.840], ["M9", 165.880, 198.840], ["M9", 165.880, 202.840], ["M9", 165.880, 206.840], ["M9", 165.880, 210.840], ["M9", 165.880, 214.840], ["M9", 160.680, 198.840], ["M9", 160.680, 202.840], ["M9", 160.680, 206.840], ["M9", 160.680, 210.840], ["M9", 160.680, 214.840], ["M9", 217.880, 48.840], ["M9", 217.880, 52.840], ["M9", 217.880, 56.840], ["M9", 217.880, 60.840], ["M9", 217.880, 64.840], ["M9", 212.680, 48.840], ["M9", 212.680, 52.840], ["M9", 212.680, 56.840], ["M9", 212.680, 60.840], ["M9", 212.680, 64.840], ["M9", 207.480, 48.840], ["M9", 207.480, 52.840], ["M9", 207.480, 56.840], ["M9", 207.480, 60.840], ["M9", 207.480, 64.840], ["M9", 217.880, 98.840], ["M9", 217.880, 102.840], ["M9", 217.880, 106.840], ["M9", 217.880, 110.840], ["M9", 217.880, 114.840], ["M9", 212.680, 98.840], ["M9", 212.680, 102.840], ["M9", 212.680, 106.840], ["M9", 212.680, 110.840], ["M9", 212.680, 114.840], ["M9", 207.480, 98.840], ["M9", 207.480, 102.840], ["M9", 207.480, 106.840], ["M9", 207.480, 110.840], ["M9", 207.480, 114.840], ["M9", 217.880, 148.840], ["M9", 217.880, 152.840], ["M9", 217.880, 156.840], ["M9", 217.880, 160.840], ["M9", 217.880, 164.840], ["M9", 212.680, 148.840], ["M9", 212.680, 152.840], ["M9", 212.680, 156.840], ["M9", 212.680, 160.840], ["M9", 212.680, 164.840], ["M9", 207.480, 148.840], ["M9", 207.480, 152.840], ["M9", 207.480, 156.840], ["M9", 207.480, 160.840], ["M9", 207.480, 164.840], ["M9", 217.880, 198.840], ["M9", 217.880, 202.840], ["M9", 217.880, 206.840], ["M9", 217.880, 210.840], ["M9", 217.880, 214.840], ["M9", 212.680, 198.840], ["M9", 212.680, 202.840], ["M9", 212.680, 206.840], ["M9", 212.680, 210.840], ["M9", 212.680, 214.840], ["M9", 207.480, 198.840], ["M9", 207.480, 202.840], ["M9", 207.480, 206.840], ["M9", 207.480, 210.840], ["M9", 207.480, 214.840], ["M9", 269.880, 48.840], ["M9", 269.880, 52.840], ["M9", 269.880, 56.840], ["M9", 269.880, 60.840], ["M9", 269.880, 64.840], ["M9", 264.680, 48.840], ["M9", 264.680, 52.840], ["M9", 264.680, 56.840], ["M9", 264.680, 60.840], ["M9", 264.680, 64.840], ["M9", 259.480, 48.840], ["M9", 259.480, 52.840], ["M9", 259.480, 56.840], ["M9", 259.480, 60.840], ["M9", 259.480, 64.840], ["M9", 269.880, 98.840], ["M9", 269.880, 102.840], ["M9", 269.880, 106.840], ["M9", 269.880, 110.840], ["M9", 269.880, 114.840], ["M9", 264.680, 98.840], ["M9", 264.680, 102.840], ["M9", 264.680, 106.840], ["M9", 264.680, 110.840], ["M9", 264.680, 114.840], ["M9", 259.480, 98.840], ["M9", 259.480, 102.840], ["M9", 259.480, 106.840], ["M9", 259.480, 110.840], ["M9", 259.480, 114.840], ["M9", 269.880, 148.840], ["M9", 269.880, 152.840], ["M9", 269.880, 156.840], ["M9", 269.880, 160.840], ["M9", 269.880, 164.840], ["M9", 264.680, 148.840], ["M9", 264.680, 152.840], ["M9", 264.680, 156.840], ["M9", 264.680, 160.840], ["M9", 264.680, 164.840], ["M9", 259.480, 148.840], ["M9", 259.480, 152.840], ["M9", 259.480, 156.840], ["M9", 259.480, 160.840], ["M9", 259.480, 164.840], ["M9", 269.880, 198.840], ["M9", 269.880, 202.840], ["M9", 269.880, 206.840], ["M9", 269.880, 210.840], ["M9", 269.880, 214.840], ["M9", 264.680, 198.840], ["M9", 264.680, 202.840], ["M9", 264.680, 206.840], ["M9", 264.680, 210.840], ["M9", 264.680, 214.840], ["M9", 259.480, 198.840], ["M9", 259.480, 202.840], ["M9", 259.480, 206.840], ["M9", 259.480, 210.840], ["M9", 259.480, 214.840], ["M9", 321.880, 48.840], ["M9", 321.880, 52.840], ["M9", 321.880, 56.840], ["M9", 321.880, 60.840], ["M9", 321.880, 64.840], ["M9", 316.680, 48.840], ["M9", 316.680, 52.840], ["M9", 316.680, 56.840], ["M9", 316.680, 60.840], ["M9", 316.680, 64.840], ["M9", 311.480, 48.840], ["M9", 311.480, 52.840], ["M9", 311.480, 56.840], ["M9", 311.480, 60.840], ["M9", 311.480, 64.840], ["M9", 321.880, 98.840], ["M9", 321.880, 102.840], ["M9", 321.880, 106.840], ["M9", 321.880, 110.840], ["M9", 321.880, 114.840], ["M9", 316.680, 98.840], ["M9", 316.680, 102.840], ["M9", 316.680, 106.840], ["M9", 316.680, 110.840], ["M9", 316.680, 114.840], ["M9", 311.480, 98.840], ["M9", 311.480, 102.840], ["M9", 311.480, 106.840], ["M9", 311.480, 110.840], ["M9", 311.480, 114.840], ["M9", 321.880, 148.840], ["M9", 321.880, 152.840], ["M9", 321.880, 156.840], ["M9", 321.880, 160.840], ["M9", 321.880, 164.840], ["M9", 316.680, 148.840], ["M9", 316.680, 152.840], ["M9", 316.680, 156.840], ["M9", 316.680, 160.840], ["M9", 316.680, 164.840], ["M9", 311.480, 148.840], ["M9", 311.480, 152.840], ["M9", 311.480, 156.840], ["M9", 311.480, 160.840], ["M9", 311.480, 164.840], ["M9", 321.880, 198.840], ["M9", 321.880, 202.840], ["M9", 321.880, 206.840], ["M9", 321.880, 210.840], ["M9", 321.880, 214.840], ["M9", 316.680, 198.840], ["M9", 316.680, 202.840], ["M9", 316.680, 206.840], ["M9", 316.680, 210.840], ["M9", 316.680, 214.840], ["M9", 311.480, 198.840], ["M9", 311.480, 202.840], ["M9", 311.480, 206.840], ["M9", 311.480, 210.840], ["M9", 311.480, 214.840]]
sources.VSS = [["M9", 43.680, 23.840], ["M9", 43.680, 27.840], ["M9", 43.680, 31.840], ["M9", 43.680, 35.840], ["M9", 43.680, 39.840], ["M9", 38.480, 23.840], ["M9", 38.480, 27.840], ["M9", 38.480, 31.840], ["M9", 38.480, 35.840], ["M9", 38.480, 39.840], ["M9", 33.280, 23.840], ["M9", 33.280, 27.840], ["M9", 33.280, 31.840], ["M9", 33.280, 35.840], ["M9", 33.280, 39.840], ["M9", 43.680, 73.840], ["M9", 43.680, 77.840], ["M9", 43.680, 81.840], ["M9", 43.680, 85.840], ["M9", 43.680, 89.840], ["M9", 38.480, 73.840], ["M9", 38.480, 77.840], ["M9", 38.480, 81.840], ["M9", 38.480, 85.840], ["M9", 38.480, 89.840], ["M9", 33.280, 73.840], ["M9", 33.280, 77.840], ["M9", 33.280, 81.840], ["M9", 33.280, 85.840], ["M9", 33.280, 89.840], ["M9", 43.680, 123.840], ["M9", 43.680, 127.840], ["M9", 43.680, 131.840], ["M9", 43.680, 135.840], ["M9", 43.680, 139.840], ["M9", 38.480, 123.840], ["M9", 38.480, 127.840], ["M9", 38.480, 131.840], ["M9", 38.480, 135.840], ["M9", 38.480, 139.840], ["M9", 33.280, 123.840], ["M9", 33.280, 127.840], ["M9", 33.280, 131.840], ["M9", 33.280, 135.840], ["M9", 33.280, 139.840], ["M9", 43.680, 173.840], ["M9", 43.680, 177.840], ["M9", 43.680, 181.840], ["M9", 43.680, 185.840], ["M9", 43.680, 189.840], ["M9", 38.480, 173.840], ["M9", 38.480, 177.840], ["M9", 38.480, 181.840], ["M9", 38.480, 185.840], ["M9", 38.480, 189.840], ["M9", 33.280, 173.840], ["M9", 33.280, 177.840], ["M9", 33.280, 181.840], ["M9", 33.280, 185.840], ["M9", 33.280, 189.840], ["M9", 95.680, 23.840], ["M9", 95.680, 27.840], ["M9", 95.680, 31.840], ["M9", 95.680, 35.840], ["M9", 95.680, 39.840], ["M9", 90.480, 23.840], ["M9", 90.480, 27.840], ["M9", 90.480, 31.840], ["M9", 90.480, 35.840], ["M9", 90.480, 39.840], ["M9", 85.280, 23.840], ["M9", 85.280, 27.840], ["M9", 85.280, 31.840], ["M9", 85.280, 35.840], ["M9", 85.280, 39.840], ["M9", 95.680, 73.840], ["M9", 95.680, 77.840], ["M9", 95.680, 81.840], ["M9", 95.680, 85.840], ["M9", 95.680, 89.840], ["M9", 90.480, 73.840], ["M9", 90.480, 77.840], ["M9", 90.480, 81.840], ["M9", 90.480, 85.840], ["M9", 90.480, 89.840], ["M9", 85.280, 73.840], ["M9", 85.280, 77.840], ["M9", 85.280, 81.840], ["M9", 85.280, 85.840], ["M9", 85.280, 89.840], ["M9", 95.680, 123.840], ["M9", 95.680, 127.840], ["M9", 95.680, 131.840], ["M9", 95.680, 135.840], ["M9", 95.680, 139.840], ["M9", 90.480, 123.840], ["M9", 90.480, 127.840], ["M9", 90.480, 131.840], ["M9", 90.480, 135.840], ["M9", 90.480, 139.840], ["M9", 85.280, 123.840], ["M9", 85.280, 127.840], ["M9", 85.280, 131.840], ["M9", 85.280, 135.840], ["M9", 85.280, 139.840], ["M9", 95.680, 173.840], ["M9", 95.680, 177.840], ["M9", 95.680, 181.840], ["M9", 95.680, 185.840], ["M9", 95.680, 189.840], ["M9", 90.480, 173.840], ["M9", 90.480, 177.840], ["M9", 90.480, 181.840], ["M9", 90.480, 185.840], ["M9", 90.480, 189.840], ["M9", 85.280, 173.840], ["M9", 85.280, 177.840], ["M9", 85.280, 181.840], ["M9", 85.280, 185.840], ["M9", 85.280, 189.840], ["M9", 147.680, 23.840], ["M9", 147.680, 27.840], ["M9", 147.680, 31.840], ["M9", 147.680, 35.840], ["M9", 147.680, 39.840], ["M9", 142.480, 23.840], ["M9", 142.480, 27.840], ["M9", 142.480, 31.840], ["M9", 142.480, 35.840], ["M9", 142.480, 39.840], ["M9", 137.280, 23.840], ["M9", 137.280, 27.840], ["M9", 137.280, 31.840], ["M9", 137.280, 35.840], ["M9", 137.280, 39.840], ["M9", 132.080, 23.840], ["M9", 132.080, 27.840], ["M9", 132.080, 31.840], ["M9", 132.080, 35.840], ["M9", 132.080, 39.840], ["M9", 147.680, 73.840], ["M9", 147.680, 77.840], ["M9", 147.680, 81.840], ["M9", 147.680, 85.840], ["M9", 147.680, 89.840], ["M9", 142.480, 73.840], ["M9", 142.480, 77.840], ["M9", 142.480, 81.840], ["M9", 142.480, 85.840], ["M9", 142.480, 89.840], ["M9", 137.280, 73.840], ["M9", 137.280, 77.840], ["M9", 137.280, 81.840], ["M9", 137.280, 85.840], ["M9", 137.280, 89.840], ["M9", 132.080, 73.840], ["M9", 132.080, 77.840], ["M9", 132.080, 81.840], ["M9", 132.080, 85.840], ["M9", 132.080, 89.840], ["M9", 147.680, 123.840], ["M9", 147.680, 127.840], ["M9", 147.680, 131.840], ["M9", 147.680, 135.840], ["M9", 147.680, 139.840], ["M9", 142.480, 123.840], ["M9", 142.480, 127.840], ["M9", 142.480, 131.840], ["M9", 142.480, 135.840], ["M9", 142.480, 139.840], ["M9", 137.280, 123.840], ["M9", 137.280, 127.840], ["M9", 137.280, 131.840], ["M9", 137.280, 135.840], ["M9", 137.280, 139.840], ["M9", 132.080, 123.840], ["M9", 132.080, 127.840], ["M9", 132.080, 131.840], ["M9", 132.080, 135.840], ["M9", 132.080, 139.840], ["M9", 147.680, 173.840], ["M9", 147.680, 177.840], ["M9", 147.680, 181.840], ["M9", 147.680, 185.840], ["M9", 147.680, 189.840], ["M9", 142.480, 173.840], ["M9", 142.480, 177.840], ["M9", 142.480, 181.840], ["M9", 142.480, 185.840], ["M9", 142.480, 189.840], ["M9", 137.280, 173.840], ["M9", 137.280, 177.840], ["M9", 137.280, 181.840], ["M9", 137.280, 185.840], ["M9", 137.280, 189.840], ["M9", 132.080, 173.840], ["M9", 132.080, 177.840], ["M9", 132.080, 181.840], ["M9", 132.080, 185.840], ["M9", 132.080, 189.840], ["M9", 194.480, 23.840], ["M9", 194.480, 27.840], ["M9", 194.480, 31.840], ["M9", 194.480, 35.840], ["M9", 194.480, 39.840], ["M9", 189.280, 23.840], ["M9", 189.280, 27.840], ["M9", 189.280, 31.840], ["M9", 189.280, 35.840], ["M9", 189.280, 39.840], ["M9", 184.080, 23.840], ["M9", 184.080, 27.840], ["M9", 184.080, 31.840], ["M9", 184.080, 35.840], ["M9", 184.080, 39.840], ["M9", 194.480, 73.840], ["M9", 194.480, 77.840], ["M9", 194.480, 81.840], ["M9", 194.480, 85.840], ["M9", 194.480, 89.840], ["M9", 189.280, 73.840], ["M9", 189.280, 77.840], ["M9", 189.280, 81.840], ["M9", 189.280, 85.840], ["M9", 189.280, 89.840], ["M9", 184.080, 73.840], ["M9", 184.080, 77.840], ["M9", 184.080, 81.840], ["M9", 184.080, 85.840], ["M9", 184.080, 89.840], ["M9", 194.480, 123.840], ["M9", 194.480, 127.840], ["M9", 194.480, 131.840], ["M9", 194.480, 135.840], ["M9", 194.480, 139.840], ["M9", 189.280, 123.840], ["M9", 189.280, 127.840], ["M9", 189.280, 131.840], ["M9", 189.280, 135.840], ["M9", 189.280, 139.840], ["M9", 184.080, 123.840], ["M9", 184.080, 127.840], ["M9", 184.080, 131.840], ["M9", 184.080, 135.840], ["M9", 184.080, 139.840], ["M9", 194.480, 173.840], ["M9", 194.480, 177.840], ["M9", 194.480, 181.840], ["M9", 194.480, 185.840], ["M9", 194.480, 189.840], ["M9", 189.280, 173.840], ["M9", 189.280, 177.840], ["M9", 189.280, 181.840], ["M9", 189.280, 185.840], ["M9", 189.280, 189.840], ["M9", 184.080, 173.840], ["M9", 184.080, 177.840], ["M9", 184.080, 181.840], ["M9", 184.080, 185.840], ["M9", 184.080, 189.840], ["M9", 246.480, 23.840], ["M9", 246.480, 27.840], ["M9", 246.480, 31.840], ["M9", 246.480, 35.840], ["M9", 246.480, 39.840], ["M9", 241.280, 23.840], ["M9", 241.280, 27.840], ["M9", 241.280, 31.840], ["M9", 241.280, 35.840], ["M9", 241.280, 39.840], ["M9", 236.080, 23.840], ["M9", 236.080, 27.840], ["M9", 236.080, 31.840], ["M9", 236.080, 35.840], ["M9", 236.080, 39.840], ["M9", 246.480, 73.840], ["M9", 246.480, 77.840], ["M9", 246.480, 81.840], ["M9", 246.480, 85.840], ["M9", 246.480, 89.840], ["M9", 241.280, 73.840], ["M9", 241.280, 77.840], ["M9", 241.280, 81.840], ["M9", 241.280, 85.840], ["M9", 241.280, 89.840], ["M9", 236.080, 73.840], ["M9", 236.080, 77.840], ["M9", 236.080, 81.840], ["M9", 236.080, 85.840], ["M9", 236.080, 89.840], ["M9", 246.480, 123.840], ["M9", 246.480, 127.840], ["M9", 246.480, 131.840], ["M9", 246.480, 135.840], ["M9", 246.480, 139.840], ["M9", 241.280, 123.840], ["M9", 241.280, 127.840], ["M9", 241.280, 131.840], ["M9", 241.280, 135.840], ["M9", 241.280, 139.840], ["M9", 236.080, 123.840], ["M9", 236.080, 127.840], ["M9", 236.080, 131.840], ["M9", 236.080, 135.840], ["M9", 236.080, 139.840], ["M9", 246.480, 173.840], ["M9", 246.480, 177.840], ["M9", 246.480, 181.840], ["M9", 246.480, 185.840], ["M9", 246.480, 189.840], ["M9", 241.280, 173.840], ["M9", 241.280, 177.840], ["M9", 241.280, 181.840], ["M9", 241.280, 185.840], ["M9", 241.280, 189.840], ["M9", 236.080, 173.840], ["M9", 236.080, 177.840], ["M9", 236.080, 181.840], ["M9", 236.080, 185.840], ["M9", 236.080, 189.840], ["M9", 293.280, 23.840], ["M9", 293.280, 27.840], ["M9", 293.280, 31.840], ["M9", 293.280, 35.840], ["M9", 293.280, 39.840], ["M9", 288.080, 23.840], ["M9", 288.080, 27.840], ["M9", 288.080, 31.840], ["M9", 288.080, 35.840], ["M9", 288.080, 39.840], ["M9", 282.880, 23.840], ["M9", 282.880, 27.840], ["M9", 282.880, 31.840], ["M9", 282.880, 35.840], ["M9", 282.880, 39.840], ["M9", 293.280, 73.840], ["M9", 293.280, 77.840], ["M9", 293.280, 81.840], ["M9", 293.280, 85.840], ["M9", 293.280, 89.840], ["M9", 288.080, 73.840], ["M9", 288.080, 77.840], ["M9", 288.080, 81.840], ["M9", 288.080, 85.840], ["M9", 288.080, 89.840], ["M9", 282.880, 73.840], ["M9", 282.880, 77.840], ["M9", 282.880, 81.840], ["M9", 282.880, 85.840], ["M9", 282.880, 89.840], ["M9", 293.280, 123.840], ["M9", 293.280, 127.840], ["M9", 293.280, 131.840], ["M9", 293.280, 135.840], ["M9", 293.280, 139.840], ["M9", 288.080, 123.840], ["M9", 288.080, 127.840], ["M9", 288.080, 131.840], ["M9", 288.080, 135.840], ["M9", 288.080, 139.840], ["M9", 282.880, 123.840], ["M9", 282.880, 127.840], ["M9", 282.880, 131.840], ["M9", 282.880, 135.840], ["M9", 282.880, 139.840], ["M9", 293.280, 173.840], ["M9", 293.280, 177.840], ["M9", 293.280, 181.840], ["M9", 293.280, 185.840], ["M9", 293.280, 189.840], ["M9", 288.080, 173.840], ["M9", 288.080, 177.840], ["M9", 288.080, 181.840], ["M9", 288.080, 185.840], ["M9", 288.080, 189.840], ["M9", 282.880, 173.840], ["M9", 282.880, 177.840], ["M9", 282.880, 181.840], ["M9", 282.880, 185.840], ["M9", 282.880, 189.840], ["M9", 345.280, 23.840], ["M9", 345.280, 27.840], ["M9", 345.280, 31.840], ["M9", 345.280, 35.840], ["M9", 345.280, 39.840], ["M9", 340.080, 23.840], ["M9", 340.080, 27.840], ["M9", 340.080, 31.840], ["M9", 340.080, 35.840], ["M9", 340.080, 39.840], ["M9", 334.880, 23.840], ["M9", 334.880, 27.840], ["M9", 334.880, 31.840], ["M9", 334.880, 35.840], ["M9", 334.880, 39.840], ["M9", 345.280, 73.840], ["M9", 345.280, 77.840], ["M9", 345.280, 81.840], ["M9", 345.280, 85.840], ["M9", 345.280, 89.840], ["M9", 340.080, 73.840], ["M9", 340.080, 77.840], ["M9", 340.080, 81.840], ["M9", 340.080, 85.840], ["M9", 340.080, 89.840], ["M9", 334.880, 73.840], ["M9", 334.880, 77.840], ["M9", 334.880, 81.840], ["M9", 334.880, 85.840], ["M9", 334.880, 89.840], ["M9", 345.280, 123.840], ["M9", 345.280, 127.840], ["M9", 345.280, 131.840], ["M9", 345.280, 135.840], ["M9", 345.280, 139.840], ["M9", 340.080, 123.840], ["M9", 340.080, 127.840], ["M9", 340.080, 131.840], ["M9", 340.080, 135.840], ["M9", 340.080, 139.840], ["M9", 334.880, 123.840], ["M9", 334.880, 127.840], ["M9", 334.880, 131.840], ["M9", 334.880, 135.840], ["M9", 334.880, 139.840], ["M9", 345.280, 173.840], ["M9", 345.280, 177.840], ["M9", 345.280, 181.840], ["M9", 345.280, 185.840], ["M9", 345.280, 189.840], ["M9", 340.080, 173.840], ["M9", 340.080, 177.840], ["M9", 340.080, 181.840], ["M9", 340.080, 185.840], ["M9", 340.080, 189.840], ["M9", 334.880, 173.840], ["M9", 334.880, 177.840], ["M9", 334.880, 181.840], ["M9", 334.880, 185.840], ["M9", 334.880, 189.840]]
