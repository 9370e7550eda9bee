# ----------------------------------------------------------------------
# ci.mk
# Continuous integration sequence
# ----------------------------------------------------------------------

SIGNOFF_OUT  := build/signoff
CI_THREADS   := 4
CI_FUNCTION  := lock,design,bench,mutants

.PHONY: ci ci-model ci-function ci-flow ci-early ci-slack ci-route

ci:
	$(MAKE) ci-model
	$(MAKE) xcheck
	$(MAKE) ci-function
	$(MAKE) ci-flow THREADS=$(CI_THREADS)
	$(MAKE) check
	$(MAKE) ci-slack
	$(MAKE) ci-route
	$(MAKE) vt-check VT_INPUT=$(BUILD_DIR)/eco.def
	$(MAKE) scan-sim THREADS=$(CI_THREADS) EQ_NETLIST=$(BUILD_DIR)/checks/eco.v
	$(MAKE) eqcheck-synth
	$(MAKE) eqcheck-place EQ_NETLIST=$(BUILD_DIR)/checks/eco.v
	$(MAKE) ci-early
	@echo "ci: every step passed"

# Reference model and generated cases
ci-model:
	python3 model/mvr_model.py --selftest
	python3 model/enumerate_patches.py
	python3 model/gen_cases.py --check

# Design description, lock and testbench
ci-function:
	signoff run signoff/mvr.toml --only $(CI_FUNCTION) --out $(SIGNOFF_OUT)/ci-function

# Full-size flow through detailed routing and the ECO stage. The thread
# count is the one the recorded runs used, so the results repeat.
ci-flow: eco

ci-slack:
	python3 scripts/check_slack.py placed_setup_slack $(BUILD_DIR)/place.log

# The ECO stage leaves the routed design as it is when nothing fails.
ci-route:
	if grep -q '^eco: nothing fails' $(BUILD_DIR)/eco.log; then \
	    python3 scripts/check_route.py route $(BUILD_DIR)/route.log; \
	else \
	    python3 scripts/check_route.py eco $(BUILD_DIR)/eco.log; \
	fi

# Constraints and taps on the placed layout
ci-early:
	signoff run signoff/mvr.toml --early $(BUILD_DIR)/place.def --out $(SIGNOFF_OUT)/ci-early

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The whole sign-off of the routed block, then the project's own checks
# on the final layout.
.PHONY: signoff signoff-own

signoff: finish
	signoff run signoff/mvr.toml --out $(SIGNOFF_OUT)/mvr
	$(MAKE) signoff-own

signoff-own:
	$(MAKE) xcheck
	$(MAKE) vt-check VT_INPUT=$(BUILD_DIR)/final.def
	$(MAKE) clock-report CLOCK_DEF=$(BUILD_DIR)/final.def
	$(MAKE) scan-sim EQ_NETLIST=$(BUILD_DIR)/checks/final.v
	$(MAKE) eqcheck-place EQ_NETLIST=$(BUILD_DIR)/checks/final.v
	$(MAKE) check
