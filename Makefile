# ----------------------------------------------------------------------
# Makefile
# Build targets of the Insulator-MVR block
# ----------------------------------------------------------------------

LANES     ?= 3
THREADS   ?= 4
DESIGN    := mvr
RTL_FILES ?= $(sort $(wildcard rtl/*.v))

# The clock structure selects the layout. The trunk, with its own root,
# H-tree and taps, gives the released layout in build/mvr_trunk and
# build/mvr_trunk_hold. The tree builder's whole tree (build/mvr and
# build/mvr_hold) is kept for comparison and is not released.
CLOCK_STRUCTURE ?= trunk
ifeq ($(CLOCK_STRUCTURE),builder)
LAYOUT_NAME := $(DESIGN)
else
LAYOUT_NAME := $(DESIGN)_$(CLOCK_STRUCTURE)
endif
BUILD_DIR ?= build/$(LAYOUT_NAME)

# The hold ECO works on a copy of the finished database in a folder of
# its own, so that the finished block stays as the flow left it. Its
# layout is the one handed off, and the views are written from it.
HOLD_DIR    ?= build/$(LAYOUT_NAME)_hold
HANDOFF_DIR ?= $(HOLD_DIR)

export LANES THREADS BUILD_DIR RTL_FILES CLOCK_STRUCTURE

# A make of its own for the released layout, whatever this one builds
TRUNK := CLOCK_STRUCTURE=trunk BUILD_DIR=build/$(DESIGN)_trunk HOLD_DIR=build/$(DESIGN)_trunk_hold \
    HANDOFF_DIR=build/$(DESIGN)_trunk_hold

STAGES := synth floorplan pins pdn slices scan gplace stitch place cts route eco finish

.PHONY: all $(STAGES) views check clean FORCE
.DELETE_ON_ERROR:
all: hold

# ----------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------

# A stage is rebuilt when the content of its inputs changes, not their
# dates. Each stage keeps a list of its inputs' sums, which is rewritten
# only when it differs.
FLOW_COMMON := flow/config.tcl flow/common.tcl constraints/mvr_func.sdc
FLOW_TIMED  := $(FLOW_COMMON) flow/corners.tcl constraints/mvr_flow.sdc

synth_inputs     := tools/synth.tcl flow/config.tcl constraints/mvr_func.sdc $(RTL_FILES)
floorplan_inputs := flow/floorplan.tcl $(FLOW_COMMON) $(BUILD_DIR)/synth.v
pins_inputs      := flow/pins.tcl $(FLOW_COMMON) $(BUILD_DIR)/floorplan.odb
pdn_inputs       := flow/pdn.tcl $(FLOW_COMMON) $(BUILD_DIR)/pins.odb
slices_inputs    := flow/slices.tcl $(FLOW_COMMON) $(BUILD_DIR)/pdn.odb
scan_inputs      := flow/scan.tcl $(FLOW_COMMON) $(BUILD_DIR)/slices.odb
gplace_inputs    := flow/gplace.tcl $(FLOW_COMMON) $(BUILD_DIR)/scan.odb
stitch_inputs    := flow/stitch.tcl $(FLOW_COMMON) $(BUILD_DIR)/gplace.odb
place_inputs     := flow/place.tcl $(FLOW_COMMON) flow/corners.tcl $(BUILD_DIR)/stitch.odb
cts_inputs       := flow/cts.tcl flow/trunk.tcl $(FLOW_TIMED) $(BUILD_DIR)/place.odb
route_inputs     := flow/route.tcl $(FLOW_TIMED) $(BUILD_DIR)/cts.odb
eco_inputs       := flow/eco.tcl $(FLOW_TIMED) $(BUILD_DIR)/route.odb
finish_inputs    := flow/finish.tcl $(FLOW_TIMED) $(BUILD_DIR)/eco.odb

$(BUILD_DIR)/%.inputs: FORCE
	@mkdir -p $(BUILD_DIR)/reports
	@{ echo "LANES $(LANES)"; echo "clock $(CLOCK_STRUCTURE)"; echo "tools $(TOOL_VERSIONS)"; sha256sum $($*_inputs); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each stage's inputs are brought up to date before their sums are taken.
$(foreach stage,$(filter-out synth,$(STAGES)),\
    $(eval $(BUILD_DIR)/$(stage).inputs: $(filter $(BUILD_DIR)/%,$($(stage)_inputs))))

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

include tools/flow.mk
include ci.mk
include checks.mk
include tools/checks.mk

synth:     $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pins:      $(BUILD_DIR)/pins.odb
pdn:       $(BUILD_DIR)/pdn.odb
slices:    $(BUILD_DIR)/slices.odb
scan:      $(BUILD_DIR)/scan.odb
gplace:    $(BUILD_DIR)/gplace.odb
stitch:    $(BUILD_DIR)/stitch.odb
place:     $(BUILD_DIR)/place.odb
cts:       $(BUILD_DIR)/cts.odb
route:     $(BUILD_DIR)/route.odb
eco:       $(BUILD_DIR)/eco.odb
finish:    $(BUILD_DIR)/final.gds $(BUILD_DIR)/layout.png

# ----------------------------------------------------------------------
# Layout and picture
# ----------------------------------------------------------------------

# The GDS is merged and drawn with KLayout from a final DEF, the finish
# stage's or the ECO's. The kit's files are named by the flow's settings.
flow_setting = $(shell echo 'source flow/config.tcl; puts [concat $(1)]' | tclsh)

%/final.gds: %/final.odb flow/stream.py
	klayout -zz -r flow/stream.py \
	    -rd tech=$(call flow_setting,$$klayout_tech) \
	    -rd lefs="$(call flow_setting,$$tech_lef $$cell_lefs $$macro_lefs)" \
	    -rd cells="$(call flow_setting,$$cell_gds)" \
	    -rd design=$*/final.def -rd top=$(DESIGN) -rd out=$@ \
	    > $*/stream.log 2>&1 || { tail $*/stream.log; exit 1; }

%/layout.png: %/final.odb flow/picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py \
	    -rd lefs="$(call flow_setting,$$tech_lef $$cell_lefs $$macro_lefs)" \
	    -rd slices="$(call flow_setting,$$lane_instance $$slice_registers)" \
	    -rd region="$(call flow_setting,$$core_margin $$lane_west_space $$lane_south_space $$lane_north_space)" \
	    -rd design=$*/final.def -rd width=800 -rd out=$@ \
	    > $*/picture.log 2>&1 || { tail $*/picture.log; exit 1; }

# ----------------------------------------------------------------------
# Useful skew, power and hold steps after routing
# ----------------------------------------------------------------------

hold_inputs := eco/hold.tcl flow/extract.tcl $(FLOW_TIMED) $(BUILD_DIR)/final.odb
ifeq ($(CLOCK_STRUCTURE),trunk)
hold_inputs += eco/skew.tcl eco/power.tcl
endif

.PHONY: hold

$(HOLD_DIR)/hold.inputs: FORCE $(BUILD_DIR)/final.odb
	@mkdir -p $(HOLD_DIR)/reports
	@{ echo "tools $(TOOL_VERSIONS)"; sha256sum $(hold_inputs); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HOLD_DIR)/final.def $(HOLD_DIR)/final.v $(HOLD_DIR)/final.spef: $(HOLD_DIR)/final.odb

hold: $(HOLD_DIR)/final.gds $(HOLD_DIR)/layout.png

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift
VIEWS := $(addprefix $(HANDOFF_DIR)/views/$(DESIGN),.gds .lef .v _lvs.v .spef \
    $(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc))

.PHONY: views-check

views: $(VIEWS)

# The filled and merged GDS is delivered as it is.
$(HANDOFF_DIR)/views/$(DESIGN).gds: $(HANDOFF_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The port paths are timed in four sessions of the timer, kept in
# checks/views and reused while the netlist, parasitics and constraints
# stay the same.
views-check: $(VIEWS)
	python3 scripts/check_views.py --views $(HANDOFF_DIR)/views --def $(HANDOFF_DIR)/final.def \
	    --work $(HANDOFF_DIR)/checks/views --threads $(THREADS)

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check: $(BUILD_DIR)/place.odb
	openroad -no_init -exit scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD_DIR) $(HOLD_DIR)
