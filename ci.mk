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
	$(MAKE) ci-function
	$(MAKE) ci-flow THREADS=$(CI_THREADS)
	$(MAKE) check
	$(MAKE) ci-slack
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
