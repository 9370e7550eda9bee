# ----------------------------------------------------------------------
# Makefile
# Build targets of the Insulator-MVR block
# ----------------------------------------------------------------------

LANES     ?= 3
THREADS   ?= 4
DESIGN    := mvr
BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.v))

export LANES THREADS BUILD_DIR RTL_FILES

STAGES := synth floorplan pins pdn slices scan gplace stitch place

.PHONY: all $(STAGES) check clean FORCE
.DELETE_ON_ERROR:
all: place

# ----------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------

# A stage is rebuilt when the content of its inputs changes, not their
# dates. Each stage keeps a list of its inputs' sums, which is rewritten
# only when it differs.
FLOW_COMMON := flow/config.tcl flow/common.tcl constraints/mvr_func.sdc

synth_inputs     := tools/synth.tcl flow/config.tcl constraints/mvr_func.sdc $(RTL_FILES)
floorplan_inputs := flow/floorplan.tcl $(FLOW_COMMON) $(BUILD_DIR)/synth.v
pins_inputs      := flow/pins.tcl $(FLOW_COMMON) $(BUILD_DIR)/floorplan.odb
pdn_inputs       := flow/pdn.tcl $(FLOW_COMMON) $(BUILD_DIR)/pins.odb
slices_inputs    := flow/slices.tcl $(FLOW_COMMON) $(BUILD_DIR)/pdn.odb
scan_inputs      := flow/scan.tcl $(FLOW_COMMON) $(BUILD_DIR)/slices.odb
gplace_inputs    := flow/gplace.tcl $(FLOW_COMMON) $(BUILD_DIR)/scan.odb
stitch_inputs    := flow/stitch.tcl $(FLOW_COMMON) $(BUILD_DIR)/gplace.odb
place_inputs     := flow/place.tcl $(FLOW_COMMON) $(BUILD_DIR)/stitch.odb

$(BUILD_DIR)/%.inputs: FORCE
	@mkdir -p $(BUILD_DIR)/reports
	@{ echo "LANES $(LANES)"; echo "tools $(TOOL_VERSIONS)"; sha256sum $($*_inputs); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each stage's inputs are brought up to date before their sums are taken.
$(foreach stage,$(filter-out synth,$(STAGES)),\
    $(eval $(BUILD_DIR)/$(stage).inputs: $(filter $(BUILD_DIR)/%,$($(stage)_inputs))))

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

include tools/flow.mk
include ci.mk

synth:     $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pins:      $(BUILD_DIR)/pins.odb
pdn:       $(BUILD_DIR)/pdn.odb
slices:    $(BUILD_DIR)/slices.odb
scan:      $(BUILD_DIR)/scan.odb
gplace:    $(BUILD_DIR)/gplace.odb
stitch:    $(BUILD_DIR)/stitch.odb
place:     $(BUILD_DIR)/place.odb

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check: $(BUILD_DIR)/place.odb
	openroad -no_init -exit scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD_DIR)
