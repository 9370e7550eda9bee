# ----------------------------------------------------------------------
# checks.mk
# Equivalence, scan shift and reset checks with eqcheck and Poppy
# ----------------------------------------------------------------------

CHECKS_DIR     ?= $(BUILD_DIR)/checks
EQ_NETLIST     ?= $(CHECKS_DIR)/place.v
SCAN_NETLIST   ?= $(EQ_NETLIST)
SCAN_REPORT    ?= $(BUILD_DIR)/reports/scan_chains.rpt
STAGES_DIR     := $(CHECKS_DIR)/synth/stages
CELL_MODELS    := $(CHECKS_DIR)/cells/cells.v
CLOCK_GATE     := tb/cells/ICGx1_ASAP7_75t_R.v
MACRO_MODELS   := $(sort $(wildcard tb/macros/*.v))
XCHECK_ARGS    ?=
XCHECK_NETLIST ?= $(CHECKS_DIR)/final.v

.PHONY: equiv-synth equiv-route scan-sim xcheck xcheck-netlist

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# The flow's synthesis keeps no inner stages, so it runs again here with
# them, for eqcheck's hints.
$(CHECKS_DIR)/synth/synth.v: $(BUILD_DIR)/synth.v tools/synth_stages.tcl
	@rm -rf $(CHECKS_DIR)/synth
	@mkdir -p $(CHECKS_DIR)/synth
	@echo "stages: $(CHECKS_DIR)/synth/synth.log"
	@BUILD_DIR=$(CHECKS_DIR)/synth STAGES_DIR=$(STAGES_DIR) gatesyn tools/synth_stages.tcl \
	    > $(CHECKS_DIR)/synth/synth.log 2>&1 || \
	    { echo "stages: FAIL, gatesyn exit $$?, see $(CHECKS_DIR)/synth/synth.log"; exit 1; }

equiv-synth: $(CHECKS_DIR)/synth/synth.v
	@tools/eqcheck.sh equiv-synth tools/eqcheck/synth.yaml $(BUILD_DIR)/synth.v $(STAGES_DIR)

# The trunk's copies of a clock gate each hold a latch of their own,
# which eqcheck lets power up apart, and it then pairs no registers (run
# 21). They are checked to carry their gate's enable, test enable and
# clock, and folded into it, and the folded netlist is proved.
ifeq ($(CLOCK_STRUCTURE),trunk)
equiv-route: $(EQ_NETLIST) $(CHECKS_DIR)/synth/synth.v
	@python3 scripts/fold_gate_copies.py $(EQ_NETLIST) $(CHECKS_DIR)/folded.v
	@tools/eqcheck.sh equiv-route tools/eqcheck/layout.yaml $(CHECKS_DIR)/folded.v $(STAGES_DIR) --scan
else
equiv-route: $(EQ_NETLIST) $(CHECKS_DIR)/synth/synth.v
	@tools/eqcheck.sh equiv-route tools/eqcheck/layout.yaml $(EQ_NETLIST) $(STAGES_DIR) --scan
endif

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

$(CELL_MODELS): flow/config.tcl scripts/cell_models.tcl
	@mkdir -p $(dir $@)
	@CELL_MODELS=$@ yosys -q -c scripts/cell_models.tcl > $(dir $@)cells.log 2>&1 || \
	    { echo "cell_models: FAIL, see $(dir $@)cells.log"; exit 1; }

scan-sim: $(SCAN_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan
	@rm -f $(CHECKS_DIR)/scan/chains.txt
	@python3 scripts/scan_chains.py $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	    --output $(CHECKS_DIR)/scan/chains.txt
	@poppy sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --top mvr_scan_tb \
	    $(CELL_MODELS) $(CLOCK_GATE) $(MACRO_MODELS) $(SCAN_NETLIST) tests/scan/mvr_scan_tb.sv \
	    +chains=$(CHECKS_DIR)/scan/chains.txt > $(CHECKS_DIR)/scan/sim.log 2>&1; \
	    status=$$?; \
	    grep -E '^(scan_sim|ERROR|FATAL)' $(CHECKS_DIR)/scan/sim.log | head -20; \
	    if [ $$status -ne 0 ] || ! grep -q '^scan_sim: PASS' $(CHECKS_DIR)/scan/sim.log; then \
	        echo "scan-sim: FAIL, Poppy exit $$status, see $(CHECKS_DIR)/scan/sim.log"; exit 1; \
	    fi

# ----------------------------------------------------------------------
# Reset from an unknown start
# ----------------------------------------------------------------------

xcheck:
	@mkdir -p $(CHECKS_DIR)/xcheck
	@poppy sim --timescale 1ns/1ps --threads $(THREADS) --top mvr_xcheck_tb -G LANES=$(LANES) \
	    $(CLOCK_GATE) $(MACRO_MODELS) $(RTL_FILES) tests/xcheck/mvr_xcheck_tb.sv $(XCHECK_ARGS) \
	    > $(CHECKS_DIR)/xcheck/sim.log 2>&1; \
	    status=$$?; \
	    grep -E '^(xcheck|ERROR|FATAL)' $(CHECKS_DIR)/xcheck/sim.log | head -20; \
	    if [ $$status -ne 0 ] || ! grep -q '^xcheck: PASS' $(CHECKS_DIR)/xcheck/sim.log; then \
	        echo "xcheck: FAIL, Poppy exit $$status, see $(CHECKS_DIR)/xcheck/sim.log"; exit 1; \
	    fi

# The same bench on a layout netlist, with the cell models and scan_en at
# 0. Each netlist keeps its log in a folder of its own name.
XCHECK_RUN := $(CHECKS_DIR)/xcheck-$(basename $(notdir $(XCHECK_NETLIST)))

xcheck-netlist: $(XCHECK_NETLIST) $(CELL_MODELS)
	@mkdir -p $(XCHECK_RUN)
	@poppy sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --top mvr_xcheck_tb -D GATE_LEVEL \
	    $(CELL_MODELS) $(CLOCK_GATE) $(MACRO_MODELS) $(XCHECK_NETLIST) tests/xcheck/mvr_xcheck_tb.sv \
	    $(XCHECK_ARGS) > $(XCHECK_RUN)/sim.log 2>&1; \
	    status=$$?; \
	    grep -E '^(xcheck|ERROR|FATAL|poppy)' $(XCHECK_RUN)/sim.log | head -20; \
	    if [ $$status -ne 0 ] || ! grep -q '^xcheck: PASS' $(XCHECK_RUN)/sim.log; then \
	        echo "xcheck-netlist: FAIL, Poppy exit $$status, see $(XCHECK_RUN)/sim.log"; exit 1; \
	    fi
