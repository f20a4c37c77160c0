# Verification and sign-off targets

SIGNOFF_OUT := $(BUILD)/signoff
ENGINE_CONFIG := signoff/$(ENGINE).toml
TOP_CONFIG := signoff/$(TOP).toml

.PHONY: ci test-function test-mutants early early-engine early-top fourstate model cases

# Test command of the README and of continuous integration
# The function checks and the flow are independent; make -j2 ci runs them side by side.
ci: test-function fourstate early ci-flow scan-flush-selftest

# Lock, design description, every bench run, the mutants and coverage, at both levels
SIGNOFF_CORES ?= 8
test-function:
	@echo "test: signoff lock"
	signoff lock
	@echo "test: function of $(ENGINE)"
	signoff run $(ENGINE_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(ENGINE).function
	@echo "test: function of $(TOP)"
	signoff run $(TOP_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(TOP).function

# Mutants at both levels
test-mutants:
	signoff run $(ENGINE_CONFIG) --only mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(ENGINE).mutants
	signoff run $(TOP_CONFIG) --only mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(TOP).mutants

# Constraints and taps before routing, at both levels
early: early-engine early-top

early-engine: $(ENGINE_DIR)/4_1_global.odb
	@echo "test: early checks of $(ENGINE) on its placed database"
	signoff run $(ENGINE_CONFIG) --early $(ENGINE_DIR)/4_1_global.odb --out $(SIGNOFF_OUT)/$(ENGINE).early

early-top: $(TOP_DIR)/synth.v $(ENGINE_VIEWS)
	@echo "test: early checks of $(TOP) on its synthesized netlist"
	signoff run $(TOP_CONFIG) --early $(TOP_DIR)/synth.v --out $(SIGNOFF_OUT)/$(TOP).early

# Four-state reset check in Icarus
fourstate:
	scripts/fourstate.sh

# Reference model demonstration and bench cases
model:
	python3 model/demo.py
	python3 model/drift.py

cases:
	python3 model/gen_cases.py
