# Clock arrival check of the top

# The check reads the final database with its extracted parasitics; the self-test's defects are
# made on the clock tree stage's database, on placement estimates
CLOCK_ARRIVAL_STAGE ?= 6_final
CLOCK_ARRIVAL_ODB := $(TOP_DIR)/$(CLOCK_ARRIVAL_STAGE).odb
CLOCK_ARRIVAL := LEVEL=$(TOP) OUT_DIR=$(TOP_DIR) STAGE=$(CLOCK_ARRIVAL_STAGE) $(OPENROAD) scripts/check_clock_arrival.tcl
CLOCK_SELFTEST_ODB := $(TOP_DIR)/5_cts.odb
CLOCK_SELFTEST := LEVEL=$(TOP) OUT_DIR=$(TOP_DIR) STAGE=5_cts $(OPENROAD) scripts/check_clock_arrival.tcl

.PHONY: clock-arrival-top clock-arrival-selftest

# Arrivals at SS and FF, each corner in a session of its own; both run before either fails
clock-arrival-top: $(CLOCK_ARRIVAL_ODB) $(ENGINE_VIEWS)
	@status=0; \
	for corner in SS FF; do \
		echo "test: clock arrival of $(TOP) at $$corner on $(CLOCK_ARRIVAL_ODB)"; \
		CORNER=$$corner $(CLOCK_ARRIVAL) $(TOP_DIR)/logs/clock_arrival_$$corner.log | grep "^arrival:" || status=1; \
	done; \
	exit $$status

# The check must fail on a regional gate moved to the farthest die corner and on an engine whose
# clock pin has lost its gate
clock-arrival-selftest: $(CLOCK_SELFTEST_ODB) $(ENGINE_VIEWS)
	@for case in "move_gate:gate spread .* FAIL" "lost_gate:clk is unconnected"; do \
		defect=$${case%%:*}; \
		expected=$${case#*:}; \
		log=$(TOP_DIR)/logs/clock_arrival_$$defect.log; \
		echo "test: the clock arrival check must fail with the defect $$defect"; \
		if DEFECT=$$defect CORNER=SS $(CLOCK_SELFTEST) $$log > /dev/null; then \
			echo "test: the check passed a database with the defect $$defect"; \
			exit 1; \
		fi; \
		if ! grep -q "$$expected" $$log; then \
			echo "test: the check failed with $$defect, but not with '$$expected' (see $$log)"; \
			exit 1; \
		fi; \
		grep -m 1 "$$expected" $$log; \
		echo "test: $$defect failed the check as it must"; \
	done
