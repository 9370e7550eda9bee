# ----------------------------------------------------------------------
# flow.mk
# Tool command lines of the flow stages
# ----------------------------------------------------------------------

# gatesyn synthesizes, laypnr runs every layout stage. Their versions
# belong to every stage's inputs.
SYNTHESIS := gatesyn
LAYOUT    := laypnr -exit

TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | head -1; laypnr -version 2>/dev/null | head -1)

# Runs one stage and keeps its log and run time beside its checkpoint.
define run_stage
	@echo "$(1): $(BUILD_DIR)/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(BUILD_DIR)/$(1).log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(BUILD_DIR)/$(1).log; \
	exit $$status
endef

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs
	$(call run_stage,synth,$(SYNTHESIS) tools/synth.tcl)

$(BUILD_DIR)/%.odb: $(BUILD_DIR)/%.inputs
	$(call run_stage,$*,$(LAYOUT) flow/$*.tcl)
