# Tarqeq-RXDSP implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Threads per tool, fixed so that runs repeat exactly
THREADS ?= 4
# Attempts of each top ECO round while its routing stops on a pin without an access point
ECO_ATTEMPTS ?= 4
BUILD ?= build
LIB_DIR := $(BUILD)/lib
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export THREADS LIB_DIR

ENGINE := rxdsp_engine
TOP := rxdsp
ENGINE_DIR := $(BUILD)/$(ENGINE)
TOP_DIR := $(BUILD)/$(TOP)

# RTL of each level; the top reads the engine only for its ports
COMMON_RTL := rtl/rxdsp_pkg.sv $(sort $(wildcard rtl/common/*.sv))
ENGINE_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/engine/*.sv))
TOP_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/engine/*.sv))

# Scripts that every stage of a level reads
FLOW_COMMON := flow/platform.tcl flow/load.tcl flow/openroad.sh
ENGINE_CFG := flow/$(ENGINE).cfg.tcl
TOP_CFG := flow/$(TOP).cfg.tcl
ENGINE_SDC := constraints/$(ENGINE)_func.sdc constraints/$(ENGINE)_shift.sdc
TOP_SDC := constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc
REPORTS := scripts/report_timing.tcl scripts/check_supply.tcl

# Views of the placed engine that the top reads
ENGINE_VIEWS := $(ENGINE_DIR)/$(ENGINE).lef $(ENGINE_DIR)/$(ENGINE)_SS.lib $(ENGINE_DIR)/$(ENGINE)_TT.lib $(ENGINE_DIR)/$(ENGINE)_FF.lib
export ENGINE_LEF := $(ENGINE_DIR)/$(ENGINE).lef
export ENGINE_LIB_SS := $(ENGINE_DIR)/$(ENGINE)_SS.lib
export ENGINE_LIB_FF := $(ENGINE_DIR)/$(ENGINE)_FF.lib

# Physical views for the layout pictures
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(ENGINE_LEF)

STAMP := flow/stamp.sh
OPENROAD := flow/openroad.sh

.PHONY: all engine top synth-engine floorplan-engine pdn-engine global-place-engine place-engine \
	abstract-engine synth-top floorplan-top pdn-top global-place-top place-top \
	check-engine check-top images ci-flow clean FORCE

all: engine top
engine: place-engine abstract-engine check-engine
top: place-top check-top

synth-engine: $(ENGINE_DIR)/synth.v
floorplan-engine: $(ENGINE_DIR)/2_floorplan.odb
pdn-engine: $(ENGINE_DIR)/3_pdn.odb
global-place-engine: $(ENGINE_DIR)/4_1_global.odb
place-engine: $(ENGINE_DIR)/4_place.odb $(ENGINE_DIR)/layout.png
abstract-engine: $(ENGINE_VIEWS)
synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/2_floorplan.odb
pdn-top: $(TOP_DIR)/3_pdn.odb
global-place-top: $(TOP_DIR)/4_1_global.odb
place-top: $(TOP_DIR)/4_place.odb $(TOP_DIR)/layout.png

# Engine through global placement with the floorplan and settings checks
ci-flow: $(ENGINE_DIR)/4_1_global.odb
	LEVEL=$(ENGINE) OUT_DIR=$(ENGINE_DIR) STAGE=4_1_global \
		$(OPENROAD) scripts/check_floorplan.tcl $(ENGINE_DIR)/logs/check_global.log

check-engine: $(ENGINE_DIR)/4_place.odb
	LEVEL=$(ENGINE) OUT_DIR=$(ENGINE_DIR) STAGE=4_place \
		$(OPENROAD) scripts/check_floorplan.tcl $(ENGINE_DIR)/logs/check_place.log

check-top: $(TOP_DIR)/4_place.odb
	LEVEL=$(TOP) OUT_DIR=$(TOP_DIR) STAGE=4_place \
		$(OPENROAD) scripts/check_floorplan.tcl $(TOP_DIR)/logs/check_place.log

# Unpack the kit's compressed Liberty
$(LIB_DIR)/unpacked: flow/platform.tcl
	@mkdir -p $(LIB_DIR)
	@echo "lib: unpacking ASAP7 Liberty into $(LIB_DIR)"
	for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_{SS,FF,TT}_nldm_2*.lib.gz; do \
		zcat $$lib > $(LIB_DIR)/$$(basename $$lib .gz); \
	done
	touch $@

# Stages of one level
# $(1) level, $(2) its build folder, $(3) RTL, $(4) settings, $(5) constraints, $(6) engine views,
# $(7) macro LEF for the picture
define level_stages
$(2)/synth.sha: FORCE | $(LIB_DIR)/unpacked
	@$(STAMP) $$@ $(3) flow/synth.tcl flow/platform.tcl $(4) scripts/synth_summary.py

$(2)/synth.v: $(2)/synth.sha
	@mkdir -p $(2)/logs
	LEVEL=$(1) OUT_DIR=$(2) RTL_FILES="$(3)" yosys -c flow/synth.tcl -l $(2)/logs/synth.log > /dev/null
	python3 scripts/synth_summary.py $(2)/synth_stat.txt

$(2)/floorplan.sha: FORCE | $(2)/synth.v $(6)
	@$(STAMP) $$@ $(2)/synth.v flow/floorplan_$(1).tcl flow/pins_$(1).tcl flow/scan.tcl scripts/check_constraints.tcl \
		$(FLOW_COMMON) $(4) $(5) $(6)

$(2)/2_floorplan.odb: $(2)/floorplan.sha
	LEVEL=$(1) OUT_DIR=$(2) MODE=shift $(OPENROAD) scripts/check_constraints.tcl $(2)/logs/check_shift.log
	LEVEL=$(1) OUT_DIR=$(2) $(OPENROAD) flow/floorplan_$(1).tcl $(2)/logs/floorplan.log

$(2)/pdn.sha: FORCE | $(2)/2_floorplan.odb
	@$(STAMP) $$@ $(2)/2_floorplan.odb flow/pdn_$(1).tcl scripts/check_supply.tcl $(FLOW_COMMON) $(4)

$(2)/3_pdn.odb: $(2)/pdn.sha
	LEVEL=$(1) OUT_DIR=$(2) $(OPENROAD) flow/pdn_$(1).tcl $(2)/logs/pdn.log

$(2)/global.sha: FORCE | $(2)/3_pdn.odb
	@$(STAMP) $$@ $(2)/3_pdn.odb flow/global_place.tcl flow/pins_$(1).tcl flow/scan.tcl $(FLOW_COMMON) $(4) $(5) $(REPORTS)

$(2)/4_1_global.odb: $(2)/global.sha
	LEVEL=$(1) OUT_DIR=$(2) $(OPENROAD) flow/global_place.tcl $(2)/logs/global_place.log

$(2)/place.sha: FORCE | $(2)/4_1_global.odb
	@$(STAMP) $$@ $(2)/4_1_global.odb flow/place.tcl $(FLOW_COMMON) $(4) $(5) $(REPORTS)

$(2)/4_place.odb: $(2)/place.sha
	LEVEL=$(1) OUT_DIR=$(2) $(OPENROAD) flow/place.tcl $(2)/logs/place.log

$(2)/image.sha: FORCE | $(2)/4_place.odb
	@$(STAMP) $$@ $(2)/4_place.def flow/image.py

$(2)/layout.png: $(2)/image.sha
	klayout -zz -rd DEF_FILE=$(2)/4_place.def -rd "LEF_FILES=$(KIT_LEFS) $(7)" -rd PNG_FILE=$$@ \
		-r flow/image.py > $(2)/logs/image.log 2>&1
	@echo "image: wrote $$@"
endef

$(eval $(call level_stages,$(ENGINE),$(ENGINE_DIR),$(ENGINE_RTL),$(ENGINE_CFG),$(ENGINE_SDC),,))
$(eval $(call level_stages,$(TOP),$(TOP_DIR),$(TOP_RTL),$(TOP_CFG),$(TOP_SDC),$(ENGINE_VIEWS),$(MACRO_LEFS)))

# Engine views at SS, TT and FF, each corner in a session of its own, from the routed engine
# The test command builds them from the placed engine instead, so that it does not route.
ENGINE_VIEW_SOURCE ?= $(if $(filter ci early early-top,$(MAKECMDGOALS)),4_place,6_final)
ENGINE_VIEW_ODB := $(ENGINE_DIR)/$(ENGINE_VIEW_SOURCE).odb

$(ENGINE_DIR)/abstract.sha: FORCE | $(ENGINE_VIEW_ODB)
	@$(STAMP) $@ $(ENGINE_VIEW_ODB) flow/abstract.tcl $(FLOW_COMMON) $(ENGINE_CFG) $(ENGINE_SDC)

$(ENGINE_DIR)/$(ENGINE)_SS.lib $(ENGINE_DIR)/$(ENGINE).lef &: $(ENGINE_DIR)/abstract.sha
	LEVEL=$(ENGINE) OUT_DIR=$(ENGINE_DIR) CORNER=SS STAGE=$(ENGINE_VIEW_SOURCE) \
		$(OPENROAD) flow/abstract.tcl $(ENGINE_DIR)/logs/abstract_SS.log

$(ENGINE_DIR)/$(ENGINE)_FF.lib: $(ENGINE_DIR)/abstract.sha
	LEVEL=$(ENGINE) OUT_DIR=$(ENGINE_DIR) CORNER=FF STAGE=$(ENGINE_VIEW_SOURCE) \
		$(OPENROAD) flow/abstract.tcl $(ENGINE_DIR)/logs/abstract_FF.log

$(ENGINE_DIR)/$(ENGINE)_TT.lib: $(ENGINE_DIR)/abstract.sha
	LEVEL=$(ENGINE) OUT_DIR=$(ENGINE_DIR) CORNER=TT STAGE=$(ENGINE_VIEW_SOURCE) \
		$(OPENROAD) flow/abstract.tcl $(ENGINE_DIR)/logs/abstract_TT.log

images: $(ENGINE_DIR)/layout.png $(TOP_DIR)/layout.png

# Verification and sign-off targets
include $(wildcard mk/*.mk)

clean:
	rm -rf $(ENGINE_DIR) $(TOP_DIR) $(LIB_DIR)

FORCE:
