# ----------------------------------------------------------------------
# mvr_block.toml
# Sign-off settings shared by every layout of the block
# ----------------------------------------------------------------------

design  = "design.json"
patience = 3

# axi_clk is clk divided by two at the source, aligned with every other clk edge
related_clocks = [["clk", "axi_clk"]]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mvr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mvr_shift.sdc"]

# ----------------------------------------------------------------------
# Clocks and crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "each reset input is synchronized by two flip-flops in its own domain"

# ----------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------

# The RT core feeds the block from bumps above its M9 straps. Each rail
# has a bump every 51.2 um along the die in three rows 50 um apart, and
# the two rails' bumps alternate. A bump's 16 um pad lands at three points
# on every strap of its rail that lies wholly under it.
[power]
mode = "func"
# Written by scripts/ir_sources.py from the final DEF
sources.VDD = [
    ["M9",  18.68,  25.675], ["M9",  18.68,  31.675], ["M9",  18.68,  37.675], ["M9",  18.68,  75.675], ["M9",  18.68,  81.675], ["M9",  18.68,  87.675], ["M9",  18.68, 125.675], ["M9",  18.68, 131.675], ["M9",  18.68, 137.675],
    ["M9",  25.08,  25.675], ["M9",  25.08,  31.675], ["M9",  25.08,  37.675], ["M9",  25.08,  75.675], ["M9",  25.08,  81.675], ["M9",  25.08,  87.675], ["M9",  25.08, 125.675], ["M9",  25.08, 131.675], ["M9",  25.08, 137.675],
    ["M9",  31.48,  25.675], ["M9",  31.48,  31.675], ["M9",  31.48,  37.675], ["M9",  31.48,  75.675], ["M9",  31.48,  81.675], ["M9",  31.48,  87.675], ["M9",  31.48, 125.675], ["M9",  31.48, 131.675], ["M9",  31.48, 137.675],
    ["M9",  69.88,  25.675], ["M9",  69.88,  31.675], ["M9",  69.88,  37.675], ["M9",  69.88,  75.675], ["M9",  69.88,  81.675], ["M9",  69.88,  87.675], ["M9",  69.88, 125.675], ["M9",  69.88, 131.675], ["M9",  69.88, 137.675],
    ["M9",  76.28,  25.675], ["M9",  76.28,  31.675], ["M9",  76.28,  37.675], ["M9",  76.28,  75.675], ["M9",  76.28,  81.675], ["M9",  76.28,  87.675], ["M9",  76.28, 125.675], ["M9",  76.28, 131.675], ["M9",  76.28, 137.675],
    ["M9",  82.68,  25.675], ["M9",  82.68,  31.675], ["M9",  82.68,  37.675], ["M9",  82.68,  75.675], ["M9",  82.68,  81.675], ["M9",  82.68,  87.675], ["M9",  82.68, 125.675], ["M9",  82.68, 131.675], ["M9",  82.68, 137.675],
    ["M9", 121.08,  25.675], ["M9", 121.08,  31.675], ["M9", 121.08,  37.675], ["M9", 121.08,  75.675], ["M9", 121.08,  81.675], ["M9", 121.08,  87.675], ["M9", 121.08, 125.675], ["M9", 121.08, 131.675], ["M9", 121.08, 137.675],
    ["M9", 127.48,  25.675], ["M9", 127.48,  31.675], ["M9", 127.48,  37.675], ["M9", 127.48,  75.675], ["M9", 127.48,  81.675], ["M9", 127.48,  87.675], ["M9", 127.48, 125.675], ["M9", 127.48, 131.675], ["M9", 127.48, 137.675],
    ["M9", 133.88,  25.675], ["M9", 133.88,  31.675], ["M9", 133.88,  37.675], ["M9", 133.88,  75.675], ["M9", 133.88,  81.675], ["M9", 133.88,  87.675], ["M9", 133.88, 125.675], ["M9", 133.88, 131.675], ["M9", 133.88, 137.675],
    ["M9", 172.28,  25.675], ["M9", 172.28,  31.675], ["M9", 172.28,  37.675], ["M9", 172.28,  75.675], ["M9", 172.28,  81.675], ["M9", 172.28,  87.675], ["M9", 172.28, 125.675], ["M9", 172.28, 131.675], ["M9", 172.28, 137.675],
    ["M9", 178.68,  25.675], ["M9", 178.68,  31.675], ["M9", 178.68,  37.675], ["M9", 178.68,  75.675], ["M9", 178.68,  81.675], ["M9", 178.68,  87.675], ["M9", 178.68, 125.675], ["M9", 178.68, 131.675], ["M9", 178.68, 137.675],
    ["M9", 185.08,  25.675], ["M9", 185.08,  31.675], ["M9", 185.08,  37.675], ["M9", 185.08,  75.675], ["M9", 185.08,  81.675], ["M9", 185.08,  87.675], ["M9", 185.08, 125.675], ["M9", 185.08, 131.675], ["M9", 185.08, 137.675],
    ["M9", 223.48,  25.675], ["M9", 223.48,  31.675], ["M9", 223.48,  37.675], ["M9", 223.48,  75.675], ["M9", 223.48,  81.675], ["M9", 223.48,  87.675], ["M9", 223.48, 125.675], ["M9", 223.48, 131.675], ["M9", 223.48, 137.675],
    ["M9", 229.88,  25.675], ["M9", 229.88,  31.675], ["M9", 229.88,  37.675], ["M9", 229.88,  75.675], ["M9", 229.88,  81.675], ["M9", 229.88,  87.675], ["M9", 229.88, 125.675], ["M9", 229.88, 131.675], ["M9", 229.88, 137.675],
    ["M9", 236.28,  25.675], ["M9", 236.28,  31.675], ["M9", 236.28,  37.675], ["M9", 236.28,  75.675], ["M9", 236.28,  81.675], ["M9", 236.28,  87.675], ["M9", 236.28, 125.675], ["M9", 236.28, 131.675], ["M9", 236.28, 137.675],
    ["M9", 274.68,  25.675], ["M9", 274.68,  31.675], ["M9", 274.68,  37.675], ["M9", 274.68,  75.675], ["M9", 274.68,  81.675], ["M9", 274.68,  87.675], ["M9", 274.68, 125.675], ["M9", 274.68, 131.675], ["M9", 274.68, 137.675],
    ["M9", 281.08,  25.675], ["M9", 281.08,  31.675], ["M9", 281.08,  37.675], ["M9", 281.08,  75.675], ["M9", 281.08,  81.675], ["M9", 281.08,  87.675], ["M9", 281.08, 125.675], ["M9", 281.08, 131.675], ["M9", 281.08, 137.675],
    ["M9", 287.48,  25.675], ["M9", 287.48,  31.675], ["M9", 287.48,  37.675], ["M9", 287.48,  75.675], ["M9", 287.48,  81.675], ["M9", 287.48,  87.675], ["M9", 287.48, 125.675], ["M9", 287.48, 131.675], ["M9", 287.48, 137.675],
]
sources.VSS = [
    ["M9",  47.48,  25.675], ["M9",  47.48,  31.675], ["M9",  47.48,  37.675], ["M9",  47.48,  75.675], ["M9",  47.48,  81.675], ["M9",  47.48,  87.675], ["M9",  47.48, 125.675], ["M9",  47.48, 131.675], ["M9",  47.48, 137.675],
    ["M9",  53.88,  25.675], ["M9",  53.88,  31.675], ["M9",  53.88,  37.675], ["M9",  53.88,  75.675], ["M9",  53.88,  81.675], ["M9",  53.88,  87.675], ["M9",  53.88, 125.675], ["M9",  53.88, 131.675], ["M9",  53.88, 137.675],
    ["M9",  98.68,  25.675], ["M9",  98.68,  31.675], ["M9",  98.68,  37.675], ["M9",  98.68,  75.675], ["M9",  98.68,  81.675], ["M9",  98.68,  87.675], ["M9",  98.68, 125.675], ["M9",  98.68, 131.675], ["M9",  98.68, 137.675],
    ["M9", 105.08,  25.675], ["M9", 105.08,  31.675], ["M9", 105.08,  37.675], ["M9", 105.08,  75.675], ["M9", 105.08,  81.675], ["M9", 105.08,  87.675], ["M9", 105.08, 125.675], ["M9", 105.08, 131.675], ["M9", 105.08, 137.675],
    ["M9", 149.88,  25.675], ["M9", 149.88,  31.675], ["M9", 149.88,  37.675], ["M9", 149.88,  75.675], ["M9", 149.88,  81.675], ["M9", 149.88,  87.675], ["M9", 149.88, 125.675], ["M9", 149.88, 131.675], ["M9", 149.88, 137.675],
    ["M9", 156.28,  25.675], ["M9", 156.28,  31.675], ["M9", 156.28,  37.675], ["M9", 156.28,  75.675], ["M9", 156.28,  81.675], ["M9", 156.28,  87.675], ["M9", 156.28, 125.675], ["M9", 156.28, 131.675], ["M9", 156.28, 137.675],
    ["M9", 201.08,  25.675], ["M9", 201.08,  31.675], ["M9", 201.08,  37.675], ["M9", 201.08,  75.675], ["M9", 201.08,  81.675], ["M9", 201.08,  87.675], ["M9", 201.08, 125.675], ["M9", 201.08, 131.675], ["M9", 201.08, 137.675],
    ["M9", 207.48,  25.675], ["M9", 207.48,  31.675], ["M9", 207.48,  37.675], ["M9", 207.48,  75.675], ["M9", 207.48,  81.675], ["M9", 207.48,  87.675], ["M9", 207.48, 125.675], ["M9", 207.48, 131.675], ["M9", 207.48, 137.675],
    ["M9", 252.28,  25.675], ["M9", 252.28,  31.675], ["M9", 252.28,  37.675], ["M9", 252.28,  75.675], ["M9", 252.28,  81.675], ["M9", 252.28,  87.675], ["M9", 252.28, 125.675], ["M9", 252.28, 131.675], ["M9", 252.28, 137.675],
    ["M9", 258.68,  25.675], ["M9", 258.68,  31.675], ["M9", 258.68,  37.675], ["M9", 258.68,  75.675], ["M9", 258.68,  81.675], ["M9", 258.68,  87.675], ["M9", 258.68, 125.675], ["M9", 258.68, 131.675], ["M9", 258.68, 137.675],
    ["M9", 303.48,  25.675], ["M9", 303.48,  31.675], ["M9", 303.48,  37.675], ["M9", 303.48,  75.675], ["M9", 303.48,  81.675], ["M9", 303.48,  87.675], ["M9", 303.48, 125.675], ["M9", 303.48, 131.675], ["M9", 303.48, 137.675],
    ["M9", 309.88,  25.675], ["M9", 309.88,  31.675], ["M9", 309.88,  37.675], ["M9", 309.88,  75.675], ["M9", 309.88,  81.675], ["M9", 309.88,  87.675], ["M9", 309.88, 125.675], ["M9", 309.88, 131.675], ["M9", 309.88, 137.675],
]

# ----------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------

# The model's enumeration of every micro-triangle, level and decimation
# pattern finds no row whose lowest fetched entry is column 4, and fails
# if one appears. The lowest-column encoder writes its values in binary
# and the highest-column encoder, whose column-4 arm the runs reach, in
# decimal, so that this text matches the lowest-column arm alone.
[[coverage.exclude]]
module = "mvr_geometry"
text   = ["used[4] ? 3'b100 :"]
reason = "no hit has column 4 as the lowest fetched entry of a patch row"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from axi_clk to clk"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word aligned, so address bits 1:0 are not decoded"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]",
          "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]",
          "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
          "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
          "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
          "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
          "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the writable register bits are CONTROL bit 0 and ERROR bits 3:0, all in byte lane 0"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "the port answers OKAY or SLVERR to writes and OKAY to every read"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added after synthesis"
