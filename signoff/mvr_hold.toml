# ----------------------------------------------------------------------
# mvr_hold.toml
# Sign-off configuration of the hold ECO, release 1.1
# ----------------------------------------------------------------------

include = ["signoff/mvr.limits.toml", "signoff/mvr_block.toml"]

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

# The ECO changes no logic, so run 18's synthesized netlist stays the
# reference of the equivalence check.
[files]
synth = "build/mvr/synth.v"
def   = "build/mvr_hold/final.def"
gds   = "build/mvr_hold/final.gds"

# ----------------------------------------------------------------------
# Start of the ECO
# ----------------------------------------------------------------------

# The ECO adds hold cells alone. Fillers make way for them and are placed
# again around them, which the placement comparison leaves out.
[frozen]
start = "build/mvr/final.def"
keep  = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------

# The RT core reads hold inside the block 4 to 6 ps worse in its flat
# timing than the block alone, so every end keeps 6 ps.
[[goal]]
figure = "hold_slack_ns"
min    = 0.006
