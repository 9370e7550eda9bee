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

# The finish stage writes the final database under its own name.
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/finish.inputs
	$(call run_stage,finish,$(LAYOUT) flow/finish.tcl)

# Views: the abstract session first, then one session a corner.
$(BUILD_DIR)/views/$(DESIGN).lef: $(BUILD_DIR)/final.odb flow/views.tcl
	@mkdir -p $(BUILD_DIR)/views
	$(call run_stage,views_abstract,VIEW=abstract $(LAYOUT) flow/views.tcl)

$(BUILD_DIR)/views/$(DESIGN).v $(BUILD_DIR)/views/$(DESIGN).spef: $(BUILD_DIR)/views/$(DESIGN).lef

$(BUILD_DIR)/views/$(DESIGN)_SS.lib: $(BUILD_DIR)/views/$(DESIGN).lef
	$(call run_stage,views_slow,VIEW=slow $(LAYOUT) flow/views.tcl)

$(BUILD_DIR)/views/$(DESIGN)_TT.lib: $(BUILD_DIR)/views/$(DESIGN).lef
	$(call run_stage,views_typical,VIEW=typical $(LAYOUT) flow/views.tcl)

$(BUILD_DIR)/views/$(DESIGN)_FF.lib: $(BUILD_DIR)/views/$(DESIGN).lef
	$(call run_stage,views_fast,VIEW=fast $(LAYOUT) flow/views.tcl)
