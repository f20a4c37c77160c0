# Own checks of targets that sign-off does not measure

CHECKS_DIR ?= $(BUILD)/own_checks
SIGNOFF_RUNS ?= $(BUILD)/signoff
LAYOUT_STAGE ?= 6_final
ENGINE_LAYOUT ?= $(ENGINE_DIR)/$(LAYOUT_STAGE).odb
TOP_LAYOUT ?= $(TOP_DIR)/$(LAYOUT_STAGE).odb

.PHONY: flat-timing idle-power vt-share check-layout shift-crossings own-checks-selftest

# Shift-mode crossings: the scan flops' select in the kit, and the endpoints that the shift
# constraints' hold exception covers on the final top
SEQ_LIBS := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib)
SHIFT_CROSSINGS := LEVEL=$(TOP) OUT_DIR=$(TOP_DIR) $(OPENROAD) scripts/check_shift_crossings.tcl

shift-crossings: $(TOP_LAYOUT) $(ENGINE_VIEWS)
	python3 scripts/prove_scan_select.py $(SEQ_LIBS)
	STAGE=$(LAYOUT_STAGE) $(SHIFT_CROSSINGS) $(CHECKS_DIR)/logs/shift_crossings.log

# Flat timing from the final netlists and parasitics of both levels' whole sign-off runs
flat-timing: | $(LIB_DIR)/unpacked
	scripts/flat_timing.sh $(SIGNOFF_RUNS)/$(TOP)/layout/final.v $(SIGNOFF_RUNS)/$(ENGINE)/layout/final.v \
		$(SIGNOFF_RUNS)/$(TOP)/parasitics/CORNER.spef $(SIGNOFF_RUNS)/$(ENGINE)/parasitics/CORNER.spef \
		$(CHECKS_DIR)/flat_timing

# Standard-cell power asleep against full load, from sign-off's power check in two bench windows
IDLE_DIR := $(CHECKS_DIR)/idle_power
LOAD_WINDOW := -D window=load -D run=test=workload -D from=load_from_ns -D to=load_to_ns

idle-power:
	@echo "idle: power of $(ENGINE) and $(TOP) asleep and in full load"
	signoff run scripts/idle_power.toml -D level=$(ENGINE) --only power -j $(THREADS) --out $(IDLE_DIR)/$(ENGINE)-sleep
	signoff run scripts/idle_power.toml -D level=$(ENGINE) $(LOAD_WINDOW) --only power -j $(THREADS) --out $(IDLE_DIR)/$(ENGINE)-load
	signoff run scripts/idle_power.toml -D level=$(TOP) --only power -j $(THREADS) --out $(IDLE_DIR)/$(TOP)-sleep
	signoff run scripts/idle_power.toml -D level=$(TOP) $(LOAD_WINDOW) --only power -j $(THREADS) --out $(IDLE_DIR)/$(TOP)-load
	python3 scripts/idle_power.py --top-sleep $(IDLE_DIR)/$(TOP)-sleep --top-load $(IDLE_DIR)/$(TOP)-load \
		--engine-sleep $(IDLE_DIR)/$(ENGINE)-sleep --engine-load $(IDLE_DIR)/$(ENGINE)-load \
		--top-netlist $(TOP_DIR)/synth.v --engine $(ENGINE)

# SLVT share over the top's own cells and every engine copy
vt-share:
	TOP_ODB=$(TOP_LAYOUT) ENGINE_ODB=$(ENGINE_LAYOUT) $(OPENROAD) scripts/count_vt.tcl $(CHECKS_DIR)/logs/vt_share.log

# Layers, utilization, channels and trunk of the routed levels
check-layout:
	LEVEL=$(ENGINE) ODB=$(ENGINE_LAYOUT) $(OPENROAD) scripts/check_layout.tcl $(CHECKS_DIR)/logs/layout_$(ENGINE).log
	LEVEL=$(TOP) ODB=$(TOP_LAYOUT) $(OPENROAD) scripts/check_layout.tcl $(CHECKS_DIR)/logs/layout_$(TOP).log

# Bad inputs for the self-test
SELFTEST_DIR := $(CHECKS_DIR)/selftest

# An engine with every LVT and RVT cell swapped to its SLVT twin
define slvt_engine_tcl
read_db $(ENGINE_DIR)/4_place.odb
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regsub {_ASAP7_75t_[LR]$$} [[$$inst getMaster] getName] _ASAP7_75t_SL twin]} {
    $$inst swapMaster [$$db findMaster $$twin]
  }
}
write_db $(SELFTEST_DIR)/slvt_engine.odb
endef
export slvt_engine_tcl

# Sign-off reports whose standard cells draw 23% of full load asleep
IDLE_REPORT := {"name": "NAME", "checks": {"power": {"status": "pass", "items": [], "figures": {"power_mw": POWER, "macro_power_mw": MACROS, "workload_ns": 1000}}}, "figures": {}}

# Each check must fail on its bad input, with the message that names the fault
own-checks-selftest: | $(LIB_DIR)/unpacked
	@mkdir -p $(SELFTEST_DIR)
	@echo "selftest: flat timing with a top netlist in place of the engine's"
	! MODE=func CORNER=SS CLOCKS=ideal TOP_NETLIST=$(TOP_DIR)/synth.v ENGINE_NETLIST=$(TOP_DIR)/synth.v \
		TOP_SPEF=none ENGINE_SPEF=none REPORT_DIR=$(SELFTEST_DIR)/flat \
		sta -no_splash -exit scripts/flat_timing.tcl > $(SELFTEST_DIR)/flat.log 2>&1
	grep "flat: FAIL unlinked cells" $(SELFTEST_DIR)/flat.log
	@echo "selftest: idle power from reports at 23% of full load"
	@for run in $(TOP)-sleep:30:24 $(TOP)-load:40:24 $(ENGINE)-sleep:2:0 $(ENGINE)-load:10:0; do \
		IFS=: read name power macros <<< "$$run"; mkdir -p $(SELFTEST_DIR)/$$name; \
		echo '$(IDLE_REPORT)' | sed "s/NAME/$$name/; s/POWER/$$power/; s/MACROS/$$macros/" \
			> $(SELFTEST_DIR)/$$name/report.json; \
	done
	! python3 scripts/idle_power.py --top-sleep $(SELFTEST_DIR)/$(TOP)-sleep --top-load $(SELFTEST_DIR)/$(TOP)-load \
		--engine-sleep $(SELFTEST_DIR)/$(ENGINE)-sleep --engine-load $(SELFTEST_DIR)/$(ENGINE)-load \
		--top-netlist $(TOP_DIR)/synth.v --engine $(ENGINE) > $(SELFTEST_DIR)/idle.log 2>&1
	grep "idle: FAIL idle power above" $(SELFTEST_DIR)/idle.log
	@echo "selftest: SLVT share with an all-SLVT engine"
	echo "$$slvt_engine_tcl" > $(SELFTEST_DIR)/slvt_engine.tcl
	$(OPENROAD) $(SELFTEST_DIR)/slvt_engine.tcl $(SELFTEST_DIR)/slvt_engine.log > /dev/null
	! TOP_ODB=$(TOP_DIR)/4_place.odb ENGINE_ODB=$(SELFTEST_DIR)/slvt_engine.odb \
		$(OPENROAD) scripts/count_vt.tcl $(SELFTEST_DIR)/vt.log > /dev/null
	grep "vt: FAIL SLVT share above" $(SELFTEST_DIR)/vt.log
	@echo "selftest: layout checks on the placed top, which has no wires"
	! LEVEL=$(TOP) ODB=$(TOP_DIR)/4_place.odb $(OPENROAD) scripts/check_layout.tcl $(SELFTEST_DIR)/layout.log > /dev/null
	grep "layout: FAIL routed" $(SELFTEST_DIR)/layout.log
	@echo "selftest: scan-select proof on a scan flop whose D passes with SE at 1"
	sed 's/(!D \* !SE) + (!D \* !SI) + (SE \* !SI)/(!D * !SE) + (!D * !SI)/' \
		$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib > $(SELFTEST_DIR)/scan_select.lib
	! python3 scripts/prove_scan_select.py $(SELFTEST_DIR)/scan_select.lib > $(SELFTEST_DIR)/scan_select.log 2>&1
	grep "scan: FAIL .* D reaches the next state" $(SELFTEST_DIR)/scan_select.log
	@echo "selftest: shift crossings with a chain that crosses from clk_cfg to clk_core"
	! DEFECT=cross_chain STAGE=5_cts $(SHIFT_CROSSINGS) $(SELFTEST_DIR)/shift_crossings.log > /dev/null
	grep "shift: FAIL .* is an endpoint that shift captures" $(SELFTEST_DIR)/shift_crossings.log
	@echo "selftest: shift crossings with a clk_core clock gate whose test enable is off scan_en"
	! DEFECT=free_gate STAGE=5_cts $(SHIFT_CROSSINGS) $(SELFTEST_DIR)/shift_crossings_gate.log > /dev/null
	grep "shift: FAIL .* is an endpoint that shift captures" $(SELFTEST_DIR)/shift_crossings_gate.log
	@echo "selftest: every check failed on its bad input"
