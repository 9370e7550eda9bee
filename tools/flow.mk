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

# Views: the abstract session first, then one session a mode and a
# corner.
VIEWS_DIR := $(BUILD_DIR)/views

$(VIEWS_DIR)/$(DESIGN).lef: $(BUILD_DIR)/final.odb flow/views.tcl constraints/$(DESIGN)_func.sdc
	@mkdir -p $(VIEWS_DIR)
	$(call run_stage,views_abstract,VIEW=abstract $(LAYOUT) flow/views.tcl)

$(addprefix $(VIEWS_DIR)/$(DESIGN),.v _lvs.v .spef _model.sdc): $(VIEWS_DIR)/$(DESIGN).lef

$(VIEWS_DIR)/$(DESIGN)_func.sdc: $(VIEWS_DIR)/$(DESIGN).lef constraints/$(DESIGN)_func.sdc
	$(call run_stage,views_func,VIEW=func $(LAYOUT) flow/views.tcl)

$(VIEWS_DIR)/$(DESIGN)_shift.sdc: $(VIEWS_DIR)/$(DESIGN).lef constraints/$(DESIGN)_shift.sdc
	$(call run_stage,views_shift,VIEW=shift $(LAYOUT) flow/views.tcl)

$(VIEWS_DIR)/$(DESIGN)_SS.lib: $(VIEWS_DIR)/$(DESIGN).lef
	$(call run_stage,views_slow,VIEW=slow $(LAYOUT) flow/views.tcl)

$(VIEWS_DIR)/$(DESIGN)_TT.lib: $(VIEWS_DIR)/$(DESIGN).lef
	$(call run_stage,views_typical,VIEW=typical $(LAYOUT) flow/views.tcl)

$(VIEWS_DIR)/$(DESIGN)_FF.lib: $(VIEWS_DIR)/$(DESIGN).lef
	$(call run_stage,views_fast,VIEW=fast $(LAYOUT) flow/views.tcl)
