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
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added after synthesis"
