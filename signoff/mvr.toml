# ----------------------------------------------------------------------
# mvr.toml
# Sign-off configuration of the flat block
# ----------------------------------------------------------------------

include = "signoff/mvr.limits.toml"
design  = "design.json"
patience = 3

# axi_clk is clk divided by two at the source, aligned with every other clk edge
related_clocks = [["clk", "axi_clk"]]

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

[files]
synth = "build/mvr/synth.v"
def   = "build/mvr/final.def"
gds   = "build/mvr/final.gds"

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
# has a bump on every second M9 strap of that rail, at 31.675, 81.675
# and 131.675 um, and a bump's 16 um pad lands on its strap at three
# points 6 um apart. The two rails' bumps alternate along the die.
[power]
mode = "func"
sources.VDD = [
    ["M9",  20.28,  25.675], ["M9",  20.28,  31.675], ["M9",  20.28,  37.675], ["M9",  20.28,  75.675], ["M9",  20.28,  81.675], ["M9",  20.28,  87.675], ["M9",  20.28, 125.675], ["M9",  20.28, 131.675], ["M9",  20.28, 137.675],
    ["M9",  71.48,  25.675], ["M9",  71.48,  31.675], ["M9",  71.48,  37.675], ["M9",  71.48,  75.675], ["M9",  71.48,  81.675], ["M9",  71.48,  87.675], ["M9",  71.48, 125.675], ["M9",  71.48, 131.675], ["M9",  71.48, 137.675],
    ["M9", 122.68,  25.675], ["M9", 122.68,  31.675], ["M9", 122.68,  37.675], ["M9", 122.68,  75.675], ["M9", 122.68,  81.675], ["M9", 122.68,  87.675], ["M9", 122.68, 125.675], ["M9", 122.68, 131.675], ["M9", 122.68, 137.675],
    ["M9", 173.88,  25.675], ["M9", 173.88,  31.675], ["M9", 173.88,  37.675], ["M9", 173.88,  75.675], ["M9", 173.88,  81.675], ["M9", 173.88,  87.675], ["M9", 173.88, 125.675], ["M9", 173.88, 131.675], ["M9", 173.88, 137.675],
    ["M9", 225.08,  25.675], ["M9", 225.08,  31.675], ["M9", 225.08,  37.675], ["M9", 225.08,  75.675], ["M9", 225.08,  81.675], ["M9", 225.08,  87.675], ["M9", 225.08, 125.675], ["M9", 225.08, 131.675], ["M9", 225.08, 137.675],
    ["M9", 276.28,  25.675], ["M9", 276.28,  31.675], ["M9", 276.28,  37.675], ["M9", 276.28,  75.675], ["M9", 276.28,  81.675], ["M9", 276.28,  87.675], ["M9", 276.28, 125.675], ["M9", 276.28, 131.675], ["M9", 276.28, 137.675],
]
sources.VSS = [
    ["M9",  33.08,  25.675], ["M9",  33.08,  31.675], ["M9",  33.08,  37.675], ["M9",  33.08,  75.675], ["M9",  33.08,  81.675], ["M9",  33.08,  87.675], ["M9",  33.08, 125.675], ["M9",  33.08, 131.675], ["M9",  33.08, 137.675],
    ["M9",  84.28,  25.675], ["M9",  84.28,  31.675], ["M9",  84.28,  37.675], ["M9",  84.28,  75.675], ["M9",  84.28,  81.675], ["M9",  84.28,  87.675], ["M9",  84.28, 125.675], ["M9",  84.28, 131.675], ["M9",  84.28, 137.675],
    ["M9", 135.48,  25.675], ["M9", 135.48,  31.675], ["M9", 135.48,  37.675], ["M9", 135.48,  75.675], ["M9", 135.48,  81.675], ["M9", 135.48,  87.675], ["M9", 135.48, 125.675], ["M9", 135.48, 131.675], ["M9", 135.48, 137.675],
    ["M9", 186.68,  25.675], ["M9", 186.68,  31.675], ["M9", 186.68,  37.675], ["M9", 186.68,  75.675], ["M9", 186.68,  81.675], ["M9", 186.68,  87.675], ["M9", 186.68, 125.675], ["M9", 186.68, 131.675], ["M9", 186.68, 137.675],
    ["M9", 237.88,  25.675], ["M9", 237.88,  31.675], ["M9", 237.88,  37.675], ["M9", 237.88,  75.675], ["M9", 237.88,  81.675], ["M9", 237.88,  87.675], ["M9", 237.88, 125.675], ["M9", 237.88, 131.675], ["M9", 237.88, 137.675],
    ["M9", 289.08,  25.675], ["M9", 289.08,  31.675], ["M9", 289.08,  37.675], ["M9", 289.08,  75.675], ["M9", 289.08,  81.675], ["M9", 289.08,  87.675], ["M9", 289.08, 125.675], ["M9", 289.08, 131.675], ["M9", 289.08, 137.675],
]

# ----------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------

# The model's enumeration of every micro-triangle, level and decimation
# pattern finds no row whose lowest fetched entry is column 4, and fails
# if one appears.
[[coverage.exclude]]
module = "mvr_geometry"
text   = ["used[4] ? 3'd4 :"]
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
