# ----------------------------------------------------------------------
# mvr_trunk.toml
# Sign-off configuration of release 1.2, own clock trunk
# ----------------------------------------------------------------------

include = ["signoff/mvr.limits.toml", "signoff/mvr_block.toml"]

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

# The layout is built from the released RTL again, with the clk root,
# H-tree and taps of the trunk and the hold ECO on its finished database.
[files]
synth = "build/mvr_trunk/synth.v"
def   = "build/mvr_trunk_hold/final.def"
gds   = "build/mvr_trunk_hold/final.gds"

# ----------------------------------------------------------------------
# Against release 1.1
# ----------------------------------------------------------------------

# The RT core's floorplan and abstract stay as they are. Placement and
# the clock tree are new by intent. Logic is left out too: the trunk's
# inverters, split by the H-tree's branches, and the clock gates copied
# once a tap give 13,251 registers a clock path that the comparison
# reads as changed (run 21), so the equivalence checks judge the logic.
[frozen]
start = "build/mvr_hold/final.def"
keep  = ["pins", "pin_order", "outline"]

# ----------------------------------------------------------------------
# Goals of the release
# ----------------------------------------------------------------------

# Hold keeps 6 ps at every end for the RT core's flat timing, and setup
# and power are at least as good as release 1.1's.
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

[[goal]]
figure = "setup_slack_ns"
min    = 0.00895

[[goal]]
figure = "power_mw"
max    = 178.47
