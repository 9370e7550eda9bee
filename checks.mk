# ----------------------------------------------------------------------
# checks.mk
# Layout netlist, Vt share, clock tree and SRAM path checks
# ----------------------------------------------------------------------

LAYOUT_DIR ?= $(BUILD_DIR)
CHECKS_DIR ?= $(LAYOUT_DIR)/checks
VT_INPUT   ?= $(BUILD_DIR)/place.def
CLOCK_DEF  ?= $(BUILD_DIR)/cts.def
CLOCK_SPEF ?=

.PHONY: vt-check clock-report sram-paths

# Netlist of a layout stage, written from its DEF
$(CHECKS_DIR)/%.v: $(LAYOUT_DIR)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(CHECKS_DIR)
	@NETLIST_DEF=$(LAYOUT_DIR)/$*.def NETLIST_OUT=$@ openroad -no_init -exit scripts/write_netlist.tcl \
	    > $(CHECKS_DIR)/$*_netlist.log 2>&1 || \
	    { echo "write_netlist: FAIL, see $(CHECKS_DIR)/$*_netlist.log"; rm -f $@; exit 1; }
	@grep '^write_netlist:' $(CHECKS_DIR)/$*_netlist.log

# A DEF comes with its stage's database, which make knows how to build.
vt-check: $(patsubst %.def,%.odb,$(VT_INPUT))
	@mkdir -p $(CHECKS_DIR)
	@VT_INPUT=$(VT_INPUT) openroad -no_init -exit scripts/vt_share.tcl > $(CHECKS_DIR)/vt.log 2>&1; \
	    status=$$?; \
	    grep '^vt_share:' $(CHECKS_DIR)/vt.log; \
	    if [ $$status -ne 0 ]; then echo "vt-check: FAIL, see $(CHECKS_DIR)/vt.log"; exit 1; fi

# The clock tree's layout is read as it is, and a missing one fails.
clock-report:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/clock.rpt
	@for corner in slow typical fast; do \
	    CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner CLOCK_REPORT=$(CHECKS_DIR)/clock.rpt \
	        openroad -no_init -exit scripts/clock_report.tcl > $(CHECKS_DIR)/clock_$$corner.log 2>&1; \
	    status=$$?; \
	    grep -E '^(clock_report:|clock |clk |axi_clk )' $(CHECKS_DIR)/clock_$$corner.log; \
	    if [ $$status -ne 0 ]; then echo "clock-report: FAIL, see $(CHECKS_DIR)/clock_$$corner.log"; exit 1; fi; \
	done

# The SRAM read paths of a routed layout at SS, on its own parasitics
SRAM_DEF  ?= $(LAYOUT_DIR)/final.def
SRAM_SPEF ?= $(LAYOUT_DIR)/final.spef

sram-paths:
	@mkdir -p $(CHECKS_DIR)
	@SRAM_DEF=$(SRAM_DEF) SRAM_SPEF=$(SRAM_SPEF) SRAM_REPORT=$(CHECKS_DIR)/sram_paths.rpt \
	    openroad -no_init -exit scripts/sram_paths.tcl > $(CHECKS_DIR)/sram_paths.log 2>&1; \
	    status=$$?; \
	    grep '^sram_paths:' $(CHECKS_DIR)/sram_paths.log; \
	    if [ $$status -ne 0 ]; then echo "sram-paths: FAIL, see $(CHECKS_DIR)/sram_paths.log"; exit 1; fi
