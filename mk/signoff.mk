# Whole sign-off of both levels and the project's own checks

SIGNOFF_JOBS ?= 8
SOURCES := signoff/$(TOP).sources.toml
OWN_CHECKS := fourstate scan-flush-engine scan-flush-top clock-arrival-top flat-timing idle-power \
	vt-share check-layout shift-crossings
SELF_TESTS := scan-flush-selftest clock-arrival-selftest own-checks-selftest

.PHONY: signoff signoff-engine signoff-top own-checks sources

# Every level to GDS, the command on each, then every own check and the self-tests that show
# each own check failing on a bad input
# Each step runs even when an earlier one fails; the target fails if any did.
signoff:
	@failed=""; \
	for step in signoff-engine signoff-top $(OWN_CHECKS) $(SELF_TESTS); do \
		echo "signoff: $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [[ -n $$failed ]]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-engine: $(ENGINE_DIR)/6_final.odb $(ENGINE_DIR)/6_final.gds
	signoff run $(ENGINE_CONFIG) -j $(SIGNOFF_JOBS)

signoff-top: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds $(SOURCES)
	signoff run $(TOP_CONFIG) -j $(SIGNOFF_JOBS)

own-checks: $(OWN_CHECKS)

# Feed points of the chip grid on the top's M9 straps
sources: $(SOURCES)

$(TOP_DIR)/sources.sha: FORCE | $(TOP_DIR)/3_pdn.odb
	@$(STAMP) $@ $(TOP_DIR)/3_pdn.odb scripts/power_sources.tcl

$(SOURCES): $(TOP_DIR)/sources.sha
	ODB_FILE=$(TOP_DIR)/3_pdn.odb SOURCES_FILE=$@ $(OPENROAD) scripts/power_sources.tcl $(TOP_DIR)/logs/sources.log
