# ----------------------------------------------------------------------
# mvr.toml
# Sign-off configuration of release 1.0, run 18
# ----------------------------------------------------------------------

include = ["signoff/mvr.limits.toml", "signoff/mvr_block.toml"]

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

[files]
synth = "build/mvr/synth.v"
def   = "build/mvr/final.def"
gds   = "build/mvr/final.gds"
