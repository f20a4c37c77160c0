# Verification and sign-off targets

SIGNOFF_OUT := $(BUILD)/signoff
ENGINE_CONFIG := signoff/$(ENGINE).toml
TOP_CONFIG := signoff/$(TOP).toml

.PHONY: ci test-function test-mutants early early-engine early-top model cases

# Test command of the README and of continuous integration
ci: test-function early ci-flow

# Lock, design description and every bench run, at both levels
test-function:
	@echo "test: signoff lock"
	signoff lock
	@echo "test: function of $(ENGINE)"
	signoff run $(ENGINE_CONFIG) --only lock,design,bench
	@echo "test: function of $(TOP)"
	signoff run $(TOP_CONFIG) --only lock,design,bench

# Mutants at both levels
test-mutants:
	signoff run $(ENGINE_CONFIG) --only mutants
	signoff run $(TOP_CONFIG) --only mutants

# Constraints and taps before routing, at both levels
early: early-engine early-top

early-engine: $(ENGINE_DIR)/4_1_global.odb
	@echo "test: early checks of $(ENGINE) on its placed database"
	signoff run $(ENGINE_CONFIG) --early $(ENGINE_DIR)/4_1_global.odb

early-top: $(TOP_DIR)/synth.v $(ENGINE_VIEWS)
	@echo "test: early checks of $(TOP) on its synthesized netlist"
	signoff run $(TOP_CONFIG) --early $(TOP_DIR)/synth.v

# Reference model demonstration and bench cases
model:
	python3 model/demo.py

cases:
	python3 model/gen_cases.py
