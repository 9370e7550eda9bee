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

# The RT core's floorplan and abstract stay as they are. The logic may
# differ only by buffers, sizes and the clock gates copied once a tap.
# Placement and the clock tree are new by intent, so they are not kept.
[frozen]
start = "build/mvr_hold/final.def"
keep  = ["logic", "pins", "pin_order", "outline"]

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
