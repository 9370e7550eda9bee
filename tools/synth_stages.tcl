# ----------------------------------------------------------------------
# synth_stages.tcl
# Flow synthesis again, keeping gatesyn's inner stages
# ----------------------------------------------------------------------

# The flow's synthesis keeps no inner stages, which eqcheck takes as
# hints. This run repeats it with -stages into its own folder. The stages
# leave the netlist as it was, so eqcheck.sh compares the two netlists to
# show that the hints belong to the netlist under proof.
if {![info exists ::env(STAGES_DIR)]} {
    error "synth_stages: STAGES_DIR is not set"
}
rename synthesize synthesize_flow
proc synthesize {args} {
    synthesize_flow {*}$args -stages $::env(STAGES_DIR)
}

source tools/synth.tcl
