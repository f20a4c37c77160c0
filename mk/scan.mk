# Scan chain checks

SCAN_FLUSH_DIR := $(BUILD)/scan_flush

.PHONY: scan-flush-engine scan-flush-top scan-flush-selftest scan-shift-engine scan-shift-top

# Newest netlist or stage database of a level after stitching, or SCAN_NETLIST if given
scan_netlist = $(or $(SCAN_NETLIST),$(firstword $(shell ls -t $(1)/final.v $(1)/final.odb $(1)/[4-9]_*.v $(1)/[4-9]_*.odb 2> /dev/null)))

# Shift every chain of the engine through its netlist
scan-flush-engine: $(ENGINE_DIR)/4_1_global.odb
	@echo "scan: flush of $(ENGINE)"
	SCAN_FLUSH_DIR=$(SCAN_FLUSH_DIR)/$(ENGINE) scripts/scan_flush.sh $(ENGINE) \
		$(call scan_netlist,$(ENGINE_DIR)) $(ENGINE_DIR)/scan_chains.txt

# Shift every chain of the top, with each engine as a model of its own chains
scan-flush-top: $(TOP_DIR)/4_1_global.odb $(ENGINE_VIEWS)
	@echo "scan: flush of $(TOP)"
	SCAN_FLUSH_DIR=$(SCAN_FLUSH_DIR)/$(TOP) ENGINE_CHAINS=$(ENGINE_DIR)/scan_chains.txt \
		scripts/scan_flush.sh $(TOP) $(call scan_netlist,$(TOP_DIR)) $(TOP_DIR)/scan_chains.txt

# Take one flop out of an engine chain in a copy of its netlist; the flush must fail on that chain
scan-flush-selftest: $(ENGINE_DIR)/4_1_global.odb
	@echo "scan: flush of a netlist with one flop taken out of a chain, which must fail"
	if SCAN_FLUSH_DIR=$(SCAN_FLUSH_DIR)/selftest SCAN_FLUSH_BREAK=1 scripts/scan_flush.sh $(ENGINE) \
		$(call scan_netlist,$(ENGINE_DIR)) $(ENGINE_DIR)/scan_chains.txt; then \
		echo "scan: selftest FAIL, the flush passed a broken chain"; exit 1; \
	fi
	grep -q '^scan_flush: chain [0-9]* FAIL' $(SCAN_FLUSH_DIR)/selftest/run.log || \
		{ echo "scan: selftest FAIL, the flush stopped before it judged the chains"; exit 1; }
	@echo "scan: selftest pass, the flush found the broken chain"

# Every scan flop timed on clk_scan in shift mode after stitching
scan-shift-engine: $(ENGINE_DIR)/4_1_global.odb
	LEVEL=$(ENGINE) OUT_DIR=$(ENGINE_DIR) SCAN_ODB=$(call scan_netlist,$(ENGINE_DIR)) \
		$(OPENROAD) tests/scan/shift_timing.tcl $(ENGINE_DIR)/logs/scan_shift.log

scan-shift-top: $(TOP_DIR)/4_1_global.odb $(ENGINE_VIEWS)
	LEVEL=$(TOP) OUT_DIR=$(TOP_DIR) SCAN_ODB=$(call scan_netlist,$(TOP_DIR)) \
		$(OPENROAD) tests/scan/shift_timing.tcl $(TOP_DIR)/logs/scan_shift.log
