# ----------------------------------------------------------------------
# ci.mk
# Continuous integration sequence
# ----------------------------------------------------------------------

SIGNOFF_OUT  := build/signoff
CI_THREADS   := 8
CI_FUNCTION  := lock,design,bench,mutants

.PHONY: ci ci-model ci-function ci-flow ci-early ci-slack

ci:
	$(MAKE) ci-model
	$(MAKE) xcheck
	$(MAKE) ci-function
	$(MAKE) ci-flow THREADS=$(CI_THREADS)
	$(MAKE) check
	$(MAKE) ci-slack
	$(MAKE) vt-check
	$(MAKE) scan-sim THREADS=$(CI_THREADS)
	$(MAKE) eqcheck-synth
	$(MAKE) eqcheck-place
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

# Full-size flow as far as it goes
ci-flow: place

ci-slack:
	python3 scripts/check_slack.py placed_setup_slack $(BUILD_DIR)/place.log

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
