include = ["signoff/haro_rast_c_1200.limits.toml", "signoff/haro_rast.common.toml"]
design = "designs/haro_rast_c.json"

# Layout, without its extension, and the tile's views
# make recovery judges the routed layout before Vt recovery with -D layout=PATH.
[vars]
layout = "build/haro_rast_c/final"
tile_views = "build/rast_tile/abstract"

[files]
synth = "build/haro_rast_c/1_synth.v"
def = "$layout.def"
gds = "build/haro_rast_c/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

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
sdc = ["constraints/haro_rast_c/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/haro_rast_c/shift.sdc"]

# Bumps of each rail on a 50 um pitch, fed along the M9 straps under each 16 um pad
# Written by scripts/power_sources.tcl from the part's grid (make BLOCK=haro_rast_c power-sources).
[power]
sources.VDD = [["M9", 56.680, 48.840], ["M9", 56.680, 52.840], ["M9", 56.680, 56.840], ["M9", 56.680, 60.840], ["M9", 56.680, 64.840], ["M9", 51.480, 48.840], ["M9", 51.480, 52.840], ["M9", 51.480, 56.840], ["M9", 51.480, 60.840], ["M9", 51.480, 64.840], ["M9", 46.280, 48.840], ["M9", 46.280, 52.840], ["M9", 46.280, 56.840], ["M9", 46.280, 60.840], ["M9", 46.280, 64.840], ["M9", 56.680, 98.840], ["M9", 56.680, 102.840], ["M9", 56.680, 106.840], ["M9", 56.680, 110.840], ["M9", 56.680, 114.840], ["M9", 51.480, 98.840], ["M9", 51.480, 102.840], ["M9", 51.480, 106.840], ["M9", 51.480, 110.840], ["M9", 51.480, 114.840], ["M9", 46.280, 98.840], ["M9", 46.280, 102.840], ["M9", 46.280, 106.840], ["M9", 46.280, 110.840], ["M9", 46.280, 114.840], ["M9", 56.680, 148.840], ["M9", 56.680, 152.840], ["M9", 56.680, 156.840], ["M9", 56.680, 160.840], ["M9", 56.680, 164.840], ["M9", 51.480, 148.840], ["M9", 51.480, 152.840], ["M9", 51.480, 156.840], ["M9", 51.480, 160.840], ["M9", 51.480, 164.840], ["M9", 46.280, 148.840], ["M9", 46.280, 152.840], ["M9", 46.280, 156.840], ["M9", 46.280, 160.840], ["M9", 46.280, 164.840], ["M9", 56.680, 198.840], ["M9", 56.680, 202.840], ["M9", 56.680, 206.840], ["M9", 56.680, 210.840], ["M9", 56.680, 214.840], ["M9", 51.480, 198.840], ["M9", 51.480, 202.840], ["M9", 51.480, 206.840], ["M9", 51.480, 210.840], ["M9", 51.480, 214.840], ["M9", 46.280, 198.840], ["M9", 46.280, 202.840], ["M9", 46.280, 206.840], ["M9", 46.280, 210.840], ["M9", 46.280, 214.840], ["M9", 108.680, 48.840], ["M9", 108.680, 52.840], ["M9", 108.680, 56.840], ["M9", 108.680, 60.840], ["M9", 108.680, 64.840], ["M9", 103.480, 48.840], ["M9", 103.480, 52.840], ["M9", 103.480, 56.840], ["M9", 103.480, 60.840], ["M9", 103.480, 64.840], ["M9", 98.280, 48.840], ["M9", 98.280, 52.840], ["M9", 98.280, 56.840], ["M9", 98.280, 60.840], ["M9", 98.280, 64.840], ["M9", 108.680, 98.840], ["M9", 108.680, 102.840], ["M9", 108.680, 106.840], ["M9", 108.680, 110.840], ["M9", 108.680, 114.840], ["M9", 103.480, 98.840], ["M9", 103.480, 102.840], ["M9", 103.480, 106.840], ["M9", 103.480, 110.840], ["M9", 103.480, 114.840], ["M9", 98.280, 98.840], ["M9", 98.280, 102.840], ["M9", 98.280, 106.840], ["M9", 98.280, 110.840], ["M9", 98.280, 114.840], ["M9", 108.680, 148.840], ["M9", 108.680, 152.840], ["M9", 108.680, 156.840], ["M9", 108.680, 160.840], ["M9", 108.680, 164.840], ["M9", 103.480, 148.840], ["M9", 103.480, 152.840], ["M9", 103.480, 156.840], ["M9", 103.480, 160.840], ["M9", 103.480, 164.840], ["M9", 98.280, 148.840], ["M9", 98.280, 152.840], ["M9", 98.280, 156.840], ["M9", 98.280, 160.840], ["M9", 98.280, 164.840], ["M9", 108.680, 198.840], ["M9", 108.680, 202.840], ["M9", 108.680, 206.840], ["M9", 108.680, 210.840], ["M9", 108.680, 214.840], ["M9", 103.480, 198.840], ["M9", 103.480, 202.840], ["M9", 103.480, 206.840], ["M9", 103.480, 210.840], ["M9", 103.480, 214.840], ["M9", 98.280, 198.840], ["M9", 98.280, 202.840], ["M9", 98.280, 206.840], ["M9", 98.280, 210.840], ["M9", 98.280, 214.840], ["M9", 160.680, 48.840], ["M9", 160.680, 52.840], ["M9", 160.680, 56.840], ["M9", 160.680, 60.840], ["M9", 160.680, 64.840], ["M9", 155.480, 48.840], ["M9", 155.480, 52.840], ["M9", 155.480, 56.840], ["M9", 155.480, 60.840], ["M9", 155.480, 64.840], ["M9", 150.280, 48.840], ["M9", 150.280, 52.840], ["M9", 150.280, 56.840], ["M9", 150.280, 60.840], ["M9", 150.280, 64.840], ["M9", 145.080, 48.840], ["M9", 145.080, 52.840], ["M9", 145.080, 56.840], ["M9", 145.080, 60.840], ["M9", 145.080, 64.840], ["M9", 160.680, 98.840], ["M9", 160.680, 102.840], ["M9", 160.680, 106.840], ["M9", 160.680, 110.840], ["M9", 160.680, 114.840], ["M9", 155.480, 98.840], ["M9", 155.480, 102.840], ["M9", 155.480, 106.840], ["M9", 155.480, 110.840], ["M9", 155.480, 114.840], ["M9", 150.280, 98.840], ["M9", 150.280, 102.840], ["M9", 150.280, 106.840], ["M9", 150.280, 110.840], ["M9", 150.280, 114.840], ["M9", 145.080, 98.840], ["M9", 145.080, 102.840], ["M9", 145.080, 106.840], ["M9", 145.080, 110.840], ["M9", 145.080, 114.840], ["M9", 160.680, 148.840], ["M9", 160.680, 152.840], ["M9", 160.680, 156.840], ["M9", 160.680, 160.840], ["M9", 160.680, 164.840], ["M9", 155.480, 148.840], ["M9", 155.480, 152.840], ["M9", 155.480, 156.840], ["M9", 155.480, 160.840], ["M9", 155.480, 164.840], ["M9", 150.280, 148.840], ["M9", 150.280, 152.840], ["M9", 150.280, 156.840], ["M9", 150.280, 160.840], ["M9", 150.280, 164.840], ["M9", 145.080, 148.840], ["M9", 145.080, 152.840], ["M9", 145.080, 156.840], ["M9", 145.080, 160.840], ["M9", 145.080, 164.840], ["M9", 160.680, 198.840], ["M9", 160.680, 202.840], ["M9", 160.680, 206.840], ["M9", 160.680, 210.840], ["M9", 160.680, 214.840], ["M9", 155.480, 198.840], ["M9", 155.480, 202.840], ["M9", 155.480, 206.840], ["M9", 155.480, 210.840], ["M9", 155.480, 214.840], ["M9", 150.280, 198.840], ["M9", 150.280, 202.840], ["M9", 150.280, 206.840], ["M9", 150.280, 210.840], ["M9", 150.280, 214.840], ["M9", 145.080, 198.840], ["M9", 145.080, 202.840], ["M9", 145.080, 206.840], ["M9", 145.080, 210.840], ["M9", 145.080, 214.840], ["M9", 207.480, 48.840], ["M9", 207.480, 52.840], ["M9", 207.480, 56.840], ["M9", 207.480, 60.840], ["M9", 207.480, 64.840], ["M9", 202.280, 48.840], ["M9", 202.280, 52.840], ["M9", 202.280, 56.840], ["M9", 202.280, 60.840], ["M9", 202.280, 64.840], ["M9", 197.080, 48.840], ["M9", 197.080, 52.840], ["M9", 197.080, 56.840], ["M9", 197.080, 60.840], ["M9", 197.080, 64.840], ["M9", 207.480, 98.840], ["M9", 207.480, 102.840], ["M9", 207.480, 106.840], ["M9", 207.480, 110.840], ["M9", 207.480, 114.840], ["M9", 202.280, 98.840], ["M9", 202.280, 102.840], ["M9", 202.280, 106.840], ["M9", 202.280, 110.840], ["M9", 202.280, 114.840], ["M9", 197.080, 98.840], ["M9", 197.080, 102.840], ["M9", 197.080, 106.840], ["M9", 197.080, 110.840], ["M9", 197.080, 114.840], ["M9", 207.480, 148.840], ["M9", 207.480, 152.840], ["M9", 207.480, 156.840], ["M9", 207.480, 160.840], ["M9", 207.480, 164.840], ["M9", 202.280, 148.840], ["M9", 202.280, 152.840], ["M9", 202.280, 156.840], ["M9", 202.280, 160.840], ["M9", 202.280, 164.840], ["M9", 197.080, 148.840], ["M9", 197.080, 152.840], ["M9", 197.080, 156.840], ["M9", 197.080, 160.840], ["M9", 197.080, 164.840], ["M9", 207.480, 198.840], ["M9", 207.480, 202.840], ["M9", 207.480, 206.840], ["M9", 207.480, 210.840], ["M9", 207.480, 214.840], ["M9", 202.280, 198.840], ["M9", 202.280, 202.840], ["M9", 202.280, 206.840], ["M9", 202.280, 210.840], ["M9", 202.280, 214.840], ["M9", 197.080, 198.840], ["M9", 197.080, 202.840], ["M9", 197.080, 206.840], ["M9", 197.080, 210.840], ["M9", 197.080, 214.840], ["M9", 259.480, 48.840], ["M9", 259.480, 52.840], ["M9", 259.480, 56.840], ["M9", 259.480, 60.840], ["M9", 259.480, 64.840], ["M9", 254.280, 48.840], ["M9", 254.280, 52.840], ["M9", 254.280, 56.840], ["M9", 254.280, 60.840], ["M9", 254.280, 64.840], ["M9", 249.080, 48.840], ["M9", 249.080, 52.840], ["M9", 249.080, 56.840], ["M9", 249.080, 60.840], ["M9", 249.080, 64.840], ["M9", 259.480, 98.840], ["M9", 259.480, 102.840], ["M9", 259.480, 106.840], ["M9", 259.480, 110.840], ["M9", 259.480, 114.840], ["M9", 254.280, 98.840], ["M9", 254.280, 102.840], ["M9", 254.280, 106.840], ["M9", 254.280, 110.840], ["M9", 254.280, 114.840], ["M9", 249.080, 98.840], ["M9", 249.080, 102.840], ["M9", 249.080, 106.840], ["M9", 249.080, 110.840], ["M9", 249.080, 114.840], ["M9", 259.480, 148.840], ["M9", 259.480, 152.840], ["M9", 259.480, 156.840], ["M9", 259.480, 160.840], ["M9", 259.480, 164.840], ["M9", 254.280, 148.840], ["M9", 254.280, 152.840], ["M9", 254.280, 156.840], ["M9", 254.280, 160.840], ["M9", 254.280, 164.840], ["M9", 249.080, 148.840], ["M9", 249.080, 152.840], ["M9", 249.080, 156.840], ["M9", 249.080, 160.840], ["M9", 249.080, 164.840], ["M9", 259.480, 198.840], ["M9", 259.480, 202.840], ["M9", 259.480, 206.840], ["M9", 259.480, 210.840], ["M9", 259.480, 214.840], ["M9", 254.280, 198.840], ["M9", 254.280, 202.840], ["M9", 254.280, 206.840], ["M9", 254.280, 210.840], ["M9", 254.280, 214.840], ["M9", 249.080, 198.840], ["M9", 249.080, 202.840], ["M9", 249.080, 206.840], ["M9", 249.080, 210.840], ["M9", 249.080, 214.840], ["M9", 306.280, 48.840], ["M9", 306.280, 52.840], ["M9", 306.280, 56.840], ["M9", 306.280, 60.840], ["M9", 306.280, 64.840], ["M9", 301.080, 48.840], ["M9", 301.080, 52.840], ["M9", 301.080, 56.840], ["M9", 301.080, 60.840], ["M9", 301.080, 64.840], ["M9", 295.880, 48.840], ["M9", 295.880, 52.840], ["M9", 295.880, 56.840], ["M9", 295.880, 60.840], ["M9", 295.880, 64.840], ["M9", 306.280, 98.840], ["M9", 306.280, 102.840], ["M9", 306.280, 106.840], ["M9", 306.280, 110.840], ["M9", 306.280, 114.840], ["M9", 301.080, 98.840], ["M9", 301.080, 102.840], ["M9", 301.080, 106.840], ["M9", 301.080, 110.840], ["M9", 301.080, 114.840], ["M9", 295.880, 98.840], ["M9", 295.880, 102.840], ["M9", 295.880, 106.840], ["M9", 295.880, 110.840], ["M9", 295.880, 114.840], ["M9", 306.280, 148.840], ["M9", 306.280, 152.840], ["M9", 306.280, 156.840], ["M9", 306.280, 160.840], ["M9", 306.280, 164.840], ["M9", 301.080, 148.840], ["M9", 301.080, 152.840], ["M9", 301.080, 156.840], ["M9", 301.080, 160.840], ["M9", 301.080, 164.840], ["M9", 295.880, 148.840], ["M9", 295.880, 152.840], ["M9", 295.880, 156.840], ["M9", 295.880, 160.840], ["M9", 295.880, 164.840], ["M9", 306.280, 198.840], ["M9", 306.280, 202.840], ["M9", 306.280, 206.840], ["M9", 306.280, 210.840], ["M9", 306.280, 214.840], ["M9", 301.080, 198.840], ["M9", 301.080, 202.840], ["M9", 301.080, 206.840], ["M9", 301.080, 210.840], ["M9", 301.080, 214.840], ["M9", 295.880, 198.840], ["M9", 295.880, 202.840], ["M9", 295.880, 206.840], ["M9", 295.880, 210.840], ["M9", 295.880, 214.840]]
sources.VSS = [["M9", 33.280, 23.840], ["M9", 33.280, 27.840], ["M9", 33.280, 31.840], ["M9", 33.280, 35.840], ["M9", 33.280, 39.840], ["M9", 28.080, 23.840], ["M9", 28.080, 27.840], ["M9", 28.080, 31.840], ["M9", 28.080, 35.840], ["M9", 28.080, 39.840], ["M9", 22.880, 23.840], ["M9", 22.880, 27.840], ["M9", 22.880, 31.840], ["M9", 22.880, 35.840], ["M9", 22.880, 39.840], ["M9", 33.280, 73.840], ["M9", 33.280, 77.840], ["M9", 33.280, 81.840], ["M9", 33.280, 85.840], ["M9", 33.280, 89.840], ["M9", 28.080, 73.840], ["M9", 28.080, 77.840], ["M9", 28.080, 81.840], ["M9", 28.080, 85.840], ["M9", 28.080, 89.840], ["M9", 22.880, 73.840], ["M9", 22.880, 77.840], ["M9", 22.880, 81.840], ["M9", 22.880, 85.840], ["M9", 22.880, 89.840], ["M9", 33.280, 123.840], ["M9", 33.280, 127.840], ["M9", 33.280, 131.840], ["M9", 33.280, 135.840], ["M9", 33.280, 139.840], ["M9", 28.080, 123.840], ["M9", 28.080, 127.840], ["M9", 28.080, 131.840], ["M9", 28.080, 135.840], ["M9", 28.080, 139.840], ["M9", 22.880, 123.840], ["M9", 22.880, 127.840], ["M9", 22.880, 131.840], ["M9", 22.880, 135.840], ["M9", 22.880, 139.840], ["M9", 33.280, 173.840], ["M9", 33.280, 177.840], ["M9", 33.280, 181.840], ["M9", 33.280, 185.840], ["M9", 33.280, 189.840], ["M9", 28.080, 173.840], ["M9", 28.080, 177.840], ["M9", 28.080, 181.840], ["M9", 28.080, 185.840], ["M9", 28.080, 189.840], ["M9", 22.880, 173.840], ["M9", 22.880, 177.840], ["M9", 22.880, 181.840], ["M9", 22.880, 185.840], ["M9", 22.880, 189.840], ["M9", 85.280, 23.840], ["M9", 85.280, 27.840], ["M9", 85.280, 31.840], ["M9", 85.280, 35.840], ["M9", 85.280, 39.840], ["M9", 80.080, 23.840], ["M9", 80.080, 27.840], ["M9", 80.080, 31.840], ["M9", 80.080, 35.840], ["M9", 80.080, 39.840], ["M9", 74.880, 23.840], ["M9", 74.880, 27.840], ["M9", 74.880, 31.840], ["M9", 74.880, 35.840], ["M9", 74.880, 39.840], ["M9", 85.280, 73.840], ["M9", 85.280, 77.840], ["M9", 85.280, 81.840], ["M9", 85.280, 85.840], ["M9", 85.280, 89.840], ["M9", 80.080, 73.840], ["M9", 80.080, 77.840], ["M9", 80.080, 81.840], ["M9", 80.080, 85.840], ["M9", 80.080, 89.840], ["M9", 74.880, 73.840], ["M9", 74.880, 77.840], ["M9", 74.880, 81.840], ["M9", 74.880, 85.840], ["M9", 74.880, 89.840], ["M9", 85.280, 123.840], ["M9", 85.280, 127.840], ["M9", 85.280, 131.840], ["M9", 85.280, 135.840], ["M9", 85.280, 139.840], ["M9", 80.080, 123.840], ["M9", 80.080, 127.840], ["M9", 80.080, 131.840], ["M9", 80.080, 135.840], ["M9", 80.080, 139.840], ["M9", 74.880, 123.840], ["M9", 74.880, 127.840], ["M9", 74.880, 131.840], ["M9", 74.880, 135.840], ["M9", 74.880, 139.840], ["M9", 85.280, 173.840], ["M9", 85.280, 177.840], ["M9", 85.280, 181.840], ["M9", 85.280, 185.840], ["M9", 85.280, 189.840], ["M9", 80.080, 173.840], ["M9", 80.080, 177.840], ["M9", 80.080, 181.840], ["M9", 80.080, 185.840], ["M9", 80.080, 189.840], ["M9", 74.880, 173.840], ["M9", 74.880, 177.840], ["M9", 74.880, 181.840], ["M9", 74.880, 185.840], ["M9", 74.880, 189.840], ["M9", 132.080, 23.840], ["M9", 132.080, 27.840], ["M9", 132.080, 31.840], ["M9", 132.080, 35.840], ["M9", 132.080, 39.840], ["M9", 126.880, 23.840], ["M9", 126.880, 27.840], ["M9", 126.880, 31.840], ["M9", 126.880, 35.840], ["M9", 126.880, 39.840], ["M9", 121.680, 23.840], ["M9", 121.680, 27.840], ["M9", 121.680, 31.840], ["M9", 121.680, 35.840], ["M9", 121.680, 39.840], ["M9", 132.080, 73.840], ["M9", 132.080, 77.840], ["M9", 132.080, 81.840], ["M9", 132.080, 85.840], ["M9", 132.080, 89.840], ["M9", 126.880, 73.840], ["M9", 126.880, 77.840], ["M9", 126.880, 81.840], ["M9", 126.880, 85.840], ["M9", 126.880, 89.840], ["M9", 121.680, 73.840], ["M9", 121.680, 77.840], ["M9", 121.680, 81.840], ["M9", 121.680, 85.840], ["M9", 121.680, 89.840], ["M9", 132.080, 123.840], ["M9", 132.080, 127.840], ["M9", 132.080, 131.840], ["M9", 132.080, 135.840], ["M9", 132.080, 139.840], ["M9", 126.880, 123.840], ["M9", 126.880, 127.840], ["M9", 126.880, 131.840], ["M9", 126.880, 135.840], ["M9", 126.880, 139.840], ["M9", 121.680, 123.840], ["M9", 121.680, 127.840], ["M9", 121.680, 131.840], ["M9", 121.680, 135.840], ["M9", 121.680, 139.840], ["M9", 132.080, 173.840], ["M9", 132.080, 177.840], ["M9", 132.080, 181.840], ["M9", 132.080, 185.840], ["M9", 132.080, 189.840], ["M9", 126.880, 173.840], ["M9", 126.880, 177.840], ["M9", 126.880, 181.840], ["M9", 126.880, 185.840], ["M9", 126.880, 189.840], ["M9", 121.680, 173.840], ["M9", 121.680, 177.840], ["M9", 121.680, 181.840], ["M9", 121.680, 185.840], ["M9", 121.680, 189.840], ["M9", 184.080, 23.840], ["M9", 184.080, 27.840], ["M9", 184.080, 31.840], ["M9", 184.080, 35.840], ["M9", 184.080, 39.840], ["M9", 178.880, 23.840], ["M9", 178.880, 27.840], ["M9", 178.880, 31.840], ["M9", 178.880, 35.840], ["M9", 178.880, 39.840], ["M9", 173.680, 23.840], ["M9", 173.680, 27.840], ["M9", 173.680, 31.840], ["M9", 173.680, 35.840], ["M9", 173.680, 39.840], ["M9", 184.080, 73.840], ["M9", 184.080, 77.840], ["M9", 184.080, 81.840], ["M9", 184.080, 85.840], ["M9", 184.080, 89.840], ["M9", 178.880, 73.840], ["M9", 178.880, 77.840], ["M9", 178.880, 81.840], ["M9", 178.880, 85.840], ["M9", 178.880, 89.840], ["M9", 173.680, 73.840], ["M9", 173.680, 77.840], ["M9", 173.680, 81.840], ["M9", 173.680, 85.840], ["M9", 173.680, 89.840], ["M9", 184.080, 123.840], ["M9", 184.080, 127.840], ["M9", 184.080, 131.840], ["M9", 184.080, 135.840], ["M9", 184.080, 139.840], ["M9", 178.880, 123.840], ["M9", 178.880, 127.840], ["M9", 178.880, 131.840], ["M9", 178.880, 135.840], ["M9", 178.880, 139.840], ["M9", 173.680, 123.840], ["M9", 173.680, 127.840], ["M9", 173.680, 131.840], ["M9", 173.680, 135.840], ["M9", 173.680, 139.840], ["M9", 184.080, 173.840], ["M9", 184.080, 177.840], ["M9", 184.080, 181.840], ["M9", 184.080, 185.840], ["M9", 184.080, 189.840], ["M9", 178.880, 173.840], ["M9", 178.880, 177.840], ["M9", 178.880, 181.840], ["M9", 178.880, 185.840], ["M9", 178.880, 189.840], ["M9", 173.680, 173.840], ["M9", 173.680, 177.840], ["M9", 173.680, 181.840], ["M9", 173.680, 185.840], ["M9", 173.680, 189.840], ["M9", 230.880, 23.840], ["M9", 230.880, 27.840], ["M9", 230.880, 31.840], ["M9", 230.880, 35.840], ["M9", 230.880, 39.840], ["M9", 225.680, 23.840], ["M9", 225.680, 27.840], ["M9", 225.680, 31.840], ["M9", 225.680, 35.840], ["M9", 225.680, 39.840], ["M9", 220.480, 23.840], ["M9", 220.480, 27.840], ["M9", 220.480, 31.840], ["M9", 220.480, 35.840], ["M9", 220.480, 39.840], ["M9", 230.880, 73.840], ["M9", 230.880, 77.840], ["M9", 230.880, 81.840], ["M9", 230.880, 85.840], ["M9", 230.880, 89.840], ["M9", 225.680, 73.840], ["M9", 225.680, 77.840], ["M9", 225.680, 81.840], ["M9", 225.680, 85.840], ["M9", 225.680, 89.840], ["M9", 220.480, 73.840], ["M9", 220.480, 77.840], ["M9", 220.480, 81.840], ["M9", 220.480, 85.840], ["M9", 220.480, 89.840], ["M9", 230.880, 123.840], ["M9", 230.880, 127.840], ["M9", 230.880, 131.840], ["M9", 230.880, 135.840], ["M9", 230.880, 139.840], ["M9", 225.680, 123.840], ["M9", 225.680, 127.840], ["M9", 225.680, 131.840], ["M9", 225.680, 135.840], ["M9", 225.680, 139.840], ["M9", 220.480, 123.840], ["M9", 220.480, 127.840], ["M9", 220.480, 131.840], ["M9", 220.480, 135.840], ["M9", 220.480, 139.840], ["M9", 230.880, 173.840], ["M9", 230.880, 177.840], ["M9", 230.880, 181.840], ["M9", 230.880, 185.840], ["M9", 230.880, 189.840], ["M9", 225.680, 173.840], ["M9", 225.680, 177.840], ["M9", 225.680, 181.840], ["M9", 225.680, 185.840], ["M9", 225.680, 189.840], ["M9", 220.480, 173.840], ["M9", 220.480, 177.840], ["M9", 220.480, 181.840], ["M9", 220.480, 185.840], ["M9", 220.480, 189.840], ["M9", 282.880, 23.840], ["M9", 282.880, 27.840], ["M9", 282.880, 31.840], ["M9", 282.880, 35.840], ["M9", 282.880, 39.840], ["M9", 277.680, 23.840], ["M9", 277.680, 27.840], ["M9", 277.680, 31.840], ["M9", 277.680, 35.840], ["M9", 277.680, 39.840], ["M9", 272.480, 23.840], ["M9", 272.480, 27.840], ["M9", 272.480, 31.840], ["M9", 272.480, 35.840], ["M9", 272.480, 39.840], ["M9", 282.880, 73.840], ["M9", 282.880, 77.840], ["M9", 282.880, 81.840], ["M9", 282.880, 85.840], ["M9", 282.880, 89.840], ["M9", 277.680, 73.840], ["M9", 277.680, 77.840], ["M9", 277.680, 81.840], ["M9", 277.680, 85.840], ["M9", 277.680, 89.840], ["M9", 272.480, 73.840], ["M9", 272.480, 77.840], ["M9", 272.480, 81.840], ["M9", 272.480, 85.840], ["M9", 272.480, 89.840], ["M9", 282.880, 123.840], ["M9", 282.880, 127.840], ["M9", 282.880, 131.840], ["M9", 282.880, 135.840], ["M9", 282.880, 139.840], ["M9", 277.680, 123.840], ["M9", 277.680, 127.840], ["M9", 277.680, 131.840], ["M9", 277.680, 135.840], ["M9", 277.680, 139.840], ["M9", 272.480, 123.840], ["M9", 272.480, 127.840], ["M9", 272.480, 131.840], ["M9", 272.480, 135.840], ["M9", 272.480, 139.840], ["M9", 282.880, 173.840], ["M9", 282.880, 177.840], ["M9", 282.880, 181.840], ["M9", 282.880, 185.840], ["M9", 282.880, 189.840], ["M9", 277.680, 173.840], ["M9", 277.680, 177.840], ["M9", 277.680, 181.840], ["M9", 277.680, 185.840], ["M9", 277.680, 189.840], ["M9", 272.480, 173.840], ["M9", 272.480, 177.840], ["M9", 272.480, 181.840], ["M9", 272.480, 185.840], ["M9", 272.480, 189.840]]
