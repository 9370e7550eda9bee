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

# The same in another folder: folder, name, command
define run_step
	@echo "$(2): $(1)/$(2).log"
	@start=$$(date +%s); \
	$(3) > $(1)/$(2).log 2>&1; status=$$?; \
	echo "$(2): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(1)/$(2).log; \
	exit $$status
endef

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs
	$(call run_stage,synth,$(SYNTHESIS) tools/synth.tcl)

$(BUILD_DIR)/%.odb: $(BUILD_DIR)/%.inputs
	$(call run_stage,$*,$(LAYOUT) flow/$*.tcl)

# The finish stage writes the final database under its own name.
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/finish.inputs
	$(call run_stage,finish,$(LAYOUT) flow/finish.tcl)

# The hold ECO, on a copy of the finished database. On the trunk's
# layout the useful skew step at the input ports' registers comes first,
# on the same copy.
ifeq ($(CLOCK_STRUCTURE),trunk)
$(HOLD_DIR)/final.odb: $(HOLD_DIR)/hold.inputs
	@mkdir -p $(HOLD_DIR)/reports
	cp $(BUILD_DIR)/final.odb $(HOLD_DIR)/start.odb
	$(call run_step,$(HOLD_DIR),skew,BUILD_DIR=$(HOLD_DIR) $(LAYOUT) eco/skew.tcl)
	$(call run_step,$(HOLD_DIR),power,BUILD_DIR=$(HOLD_DIR) $(LAYOUT) eco/power.tcl)
	$(call run_step,$(HOLD_DIR),hold,BUILD_DIR=$(HOLD_DIR) $(LAYOUT) eco/hold.tcl)
else
$(HOLD_DIR)/final.odb: $(HOLD_DIR)/hold.inputs
	@mkdir -p $(HOLD_DIR)/reports
	cp $(BUILD_DIR)/final.odb $(HOLD_DIR)/start.odb
	$(call run_step,$(HOLD_DIR),hold,BUILD_DIR=$(HOLD_DIR) $(LAYOUT) eco/hold.tcl)
endif

# Views of the handed-off layout: the abstract session first, then the
# parasitics, the reference registers of all corners together, and one
# session a mode and a corner.
VIEWS_DIR  := $(HANDOFF_DIR)/views
VIEWS_STEP  = $(call run_step,$(HANDOFF_DIR),views_$(1),BUILD_DIR=$(HANDOFF_DIR) VIEW=$(2) $(LAYOUT) flow/views.tcl)

$(VIEWS_DIR)/$(DESIGN).lef: $(HANDOFF_DIR)/final.odb flow/views.tcl constraints/$(DESIGN)_func.sdc
	@mkdir -p $(VIEWS_DIR)
	$(call VIEWS_STEP,abstract,abstract)

$(addprefix $(VIEWS_DIR)/$(DESIGN),.v _lvs.v _model.sdc): $(VIEWS_DIR)/$(DESIGN).lef

$(VIEWS_DIR)/$(DESIGN).spef: $(VIEWS_DIR)/$(DESIGN).lef flow/extract.tcl
	$(call run_step,$(HANDOFF_DIR),views_extract,EXTRACT_DEF=$(HANDOFF_DIR)/final.def EXTRACT_SPEF=$@ \
	    openroad -no_init -exit flow/extract.tcl)

$(VIEWS_DIR)/references.tsv: $(VIEWS_DIR)/$(DESIGN).spef constraints/$(DESIGN)_func.sdc
	$(call VIEWS_STEP,reference,reference)

$(VIEWS_DIR)/$(DESIGN)_func.sdc: $(VIEWS_DIR)/references.tsv constraints/$(DESIGN)_func.sdc
	$(call VIEWS_STEP,func,func)

$(VIEWS_DIR)/$(DESIGN)_shift.sdc: $(VIEWS_DIR)/references.tsv constraints/$(DESIGN)_shift.sdc
	$(call VIEWS_STEP,shift,shift)

$(VIEWS_DIR)/$(DESIGN)_SS.lib: $(VIEWS_DIR)/$(DESIGN).spef
	$(call VIEWS_STEP,slow,slow)

$(VIEWS_DIR)/$(DESIGN)_TT.lib: $(VIEWS_DIR)/$(DESIGN).spef
	$(call VIEWS_STEP,typical,typical)

$(VIEWS_DIR)/$(DESIGN)_FF.lib: $(VIEWS_DIR)/$(DESIGN).spef
	$(call VIEWS_STEP,fast,fast)

# The own estimate of the clock network's power at TT, run by hand for a
# run record (scripts/README.rst): POWER_DIR, POWER_ACTIVITY and
# POWER_OUT are needed, POWER_DB and POWER_SPEF are optional.
.PHONY: clock-power
clock-power:
	POWER_DIR=$(POWER_DIR) POWER_DB=$(or $(POWER_DB),final.odb) \
	    POWER_SPEF=$(or $(POWER_SPEF),$(POWER_DIR)/final.spef) \
	    POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_OUT=$(POWER_OUT) $(LAYOUT) scripts/clock_power.tcl
