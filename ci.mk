# ----------------------------------------------------------------------
# ci.mk
# Continuous integration sequence
# ----------------------------------------------------------------------

SIGNOFF_OUT  := build/signoff
CI_THREADS   := 4
CI_CORES     := 8
CI_FUNCTION  := lock,design,bench,mutants,coverage

.PHONY: ci ci-front ci-back ci-back-placed ci-back-flow ci-final ci-final-vt ci-final-scan ci-final-equiv \
    ci-model ci-function ci-flow ci-early ci-slack ci-route ci-hold

# The function checks and the flow share no files, so they run side by
# side: sign-off on 8 cores and the flow on 4 threads. Each side's output
# is printed when it ends.
ci:
	$(MAKE) -j 2 --output-sync=recurse ci-front ci-back
	@echo "ci: every step passed"

ci-front:
	$(MAKE) ci-model
	$(MAKE) xcheck
	$(MAKE) ci-function

# The flow side builds the released layout, the clock trunk, and judges
# it after the hold ECO: the power and hold steps and the checks of the
# netlist all work on the layout that is handed off.
CI_LAYOUT := $(TRUNK)
CI_FINAL  := $(CI_LAYOUT) LAYOUT_DIR=build/$(DESIGN)_trunk_hold CHECKS_DIR=build/$(DESIGN)_trunk_hold/checks

# The flow side runs to placement, then the placed layout's checks go
# beside the rest of the flow, and the final netlist's checks run side
# by side once the hold ECO has ended.
ci-back:
	$(MAKE) $(CI_LAYOUT) place THREADS=$(CI_THREADS)
	$(MAKE) -j 2 --output-sync=recurse ci-back-flow ci-back-placed

# Beside the flow, make takes the placed database and the netlist as
# they are (-o), so that it never writes the stages' input lists that
# the flow's make is writing.
CI_PLACED_OLD := -o build/$(DESIGN)_trunk/place.odb -o build/$(DESIGN)_trunk/synth.v
CI_FINAL_OLD  := -o build/$(DESIGN)_trunk_hold/final.odb -o build/$(DESIGN)_trunk/synth.v

ci-back-placed:
	$(MAKE) $(CI_LAYOUT) $(CI_PLACED_OLD) check
	$(MAKE) $(CI_LAYOUT) ci-slack
	$(MAKE) $(CI_LAYOUT) ci-early CI_EARLY_CONFIG=signoff/mvr_trunk.toml
	$(MAKE) $(CI_LAYOUT) $(CI_PLACED_OLD) equiv-synth

ci-back-flow:
	$(MAKE) $(CI_LAYOUT) ci-flow THREADS=$(CI_THREADS)
	$(MAKE) $(CI_LAYOUT) ci-route
	$(MAKE) $(CI_LAYOUT) ci-hold THREADS=$(CI_THREADS)
	$(MAKE) $(CI_FINAL) $(CI_FINAL_OLD) build/$(DESIGN)_trunk_hold/checks/final.v
	$(MAKE) -j 3 --output-sync=recurse ci-final

ci-final: ci-final-vt ci-final-scan ci-final-equiv
ci-final-vt:
	$(MAKE) $(CI_FINAL) $(CI_FINAL_OLD) vt-check VT_INPUT=build/$(DESIGN)_trunk_hold/final.def
ci-final-scan:
	$(MAKE) $(CI_FINAL) $(CI_FINAL_OLD) scan-sim THREADS=2 EQ_NETLIST=build/$(DESIGN)_trunk_hold/checks/final.v
ci-final-equiv:
	$(MAKE) $(CI_FINAL) $(CI_FINAL_OLD) equiv-route EQ_NETLIST=build/$(DESIGN)_trunk_hold/checks/final.v

# Reference model and generated cases
ci-model:
	python3 model/mvr_model.py --selftest
	python3 model/enumerate_patches.py
	python3 model/gen_cases.py --check
	python3 tests/proofs/prove_mutants.py

# Design description, lock and testbench
ci-function:
	signoff run signoff/mvr_trunk.toml --only $(CI_FUNCTION) -j $(CI_CORES) --out $(SIGNOFF_OUT)/ci-function

# Full-size flow through detailed routing and the ECO stage. The thread
# count is the one the recorded runs used, so the results repeat.
ci-flow: eco

ci-slack:
	python3 scripts/check_slack.py placed_setup_slack $(BUILD_DIR)/place.log

# The ECO stage leaves the routed design as it is when every margin is
# met, and then the routing stage's figures are the routed design's.
ci-route:
	if grep -q '^eco: every margin is met' $(BUILD_DIR)/eco.log; then \
	    python3 scripts/check_route.py route $(BUILD_DIR)/route.log; \
	else \
	    python3 scripts/check_route.py eco $(BUILD_DIR)/eco.log; \
	fi

# The hold ECO on the finished database, without its GDS and picture.
# The ECO fails by itself where an end stays under its margin.
ci-hold: $(HOLD_DIR)/final.odb
	python3 scripts/check_route.py hold $(HOLD_DIR)/hold.log

# Constraints and taps on the placed layout
CI_EARLY_CONFIG ?= signoff/mvr_trunk.toml
ci-early:
	signoff run $(CI_EARLY_CONFIG) --early $(BUILD_DIR)/place.def -j 2 --out $(SIGNOFF_OUT)/ci-early

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The whole sign-off of the handed-off layout, the trunk layout after
# its hold ECO, then the project's own checks and the views check on it,
# on four cores as the recorded runs were made. SIGNOFF_FLAGS=--record
# or --release is passed on.
.PHONY: signoff signoff-own

SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=
HANDOFF_SPEF  ?= $(HANDOFF_DIR)/final.spef
HANDOFF_CHECKS = LAYOUT_DIR=$(HANDOFF_DIR) CHECKS_DIR=$(HANDOFF_DIR)/checks

signoff:
	$(MAKE) $(TRUNK) hold
	signoff run signoff/mvr_trunk.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/mvr_trunk $(SIGNOFF_FLAGS)
	$(MAKE) $(TRUNK) signoff-own

signoff-own:
	$(MAKE) xcheck
	$(MAKE) vt-check VT_INPUT=$(HANDOFF_DIR)/final.def $(HANDOFF_CHECKS)
	$(MAKE) clock-report CLOCK_DEF=$(HANDOFF_DIR)/final.def CLOCK_SPEF=$(HANDOFF_SPEF) $(HANDOFF_CHECKS)
	$(MAKE) sram-paths SRAM_DEF=$(HANDOFF_DIR)/final.def SRAM_SPEF=$(HANDOFF_SPEF) $(HANDOFF_CHECKS)
	$(MAKE) scan-sim EQ_NETLIST=$(HANDOFF_DIR)/checks/final.v $(HANDOFF_CHECKS)
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(HANDOFF_DIR)/checks/final.v $(HANDOFF_CHECKS)
	$(MAKE) equiv-route EQ_NETLIST=$(HANDOFF_DIR)/checks/final.v $(HANDOFF_CHECKS)
	$(MAKE) check
	$(MAKE) views-check
