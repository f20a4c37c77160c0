# Back end of both levels: clock tree, routing, fill, GDS
# A level with a flow/clock_route_<level>.tcl routes its clock nets at the end of the clock tree stage.
# The ECO stage runs two rounds: the second times the first's new wires on their extracted parasitics.
# A level with a flow/eco_shift_<level>.tcl runs it first, as round 0, on the routed database.
# A level with a flow/eco_<level>.tcl runs each round through flow/eco_run.sh, which starts it again,
# ECO_ATTEMPTS times in all at most, while its routing stops on a pin without an access point.
# A level with a flow/global_route_<level>.tcl, flow/detail_route_<level>.tcl, flow/eco_<level>.tcl or
# flow/finish_<level>.tcl runs that script, which wraps the common one, in place of it; a
# flow/timing_<level>.tcl, which those wrappers source, is an input of the ECO and finish.

CELL_GDS_FILES := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: cts-engine route-engine finish-engine gds-engine cts-top route-top finish-top gds-top

cts-engine: $(ENGINE_DIR)/5_cts.odb
route-engine: $(ENGINE_DIR)/5_2_route.odb
finish-engine: $(ENGINE_DIR)/6_final.odb
gds-engine: $(ENGINE_DIR)/6_final.gds
cts-top: $(TOP_DIR)/5_cts.odb
route-top: $(TOP_DIR)/5_2_route.odb
finish-top: $(TOP_DIR)/6_final.odb
gds-top: $(TOP_DIR)/6_final.gds

# Stages after placement of one level
# $(1) level, $(2) its build folder, $(3) settings, $(4) constraints, $(5) engine views,
# $(6) macro LEF, $(7) GDS of hardened blocks, $(8) cells without layout
define backend_stages
$(2)/cts.sha: FORCE | $(2)/4_place.odb $(5)
	@$(STAMP) $$@ $(2)/4_place.odb flow/cts_$(1).tcl $(wildcard flow/trunk_$(1).tcl) $(wildcard flow/clock_route_$(1).tcl) \
		flow/corners.tcl $(FLOW_COMMON) $(3) $(4) $(5) $(REPORTS)

$(2)/5_cts.odb: $(2)/cts.sha
	LEVEL=$(1) OUT_DIR=$(2) $(OPENROAD) flow/cts_$(1).tcl $(2)/logs/cts.log
	$(if $(wildcard flow/clock_route_$(1).tcl),LEVEL=$(1) OUT_DIR=$(2) $(OPENROAD) flow/clock_route_$(1).tcl $(2)/logs/clock_route.log)

$(2)/grt.sha: FORCE | $(2)/5_cts.odb
	@$(STAMP) $$@ $(2)/5_cts.odb flow/global_route.tcl $(wildcard flow/global_route_$(1).tcl) flow/corners.tcl $(FLOW_COMMON) $(3) $(4) $(5) $(REPORTS)

$(2)/5_1_grt.odb: $(2)/grt.sha
	LEVEL=$(1) OUT_DIR=$(2) $(OPENROAD) $(if $(wildcard flow/global_route_$(1).tcl),flow/global_route_$(1).tcl,flow/global_route.tcl) $(2)/logs/global_route.log

$(2)/route.sha: FORCE | $(2)/5_1_grt.odb
	@$(STAMP) $$@ $(2)/5_1_grt.odb flow/detail_route.tcl $(wildcard flow/detail_route_$(1).tcl) $(FLOW_COMMON) $(3)

$(2)/5_2_route.odb: $(2)/route.sha
	LEVEL=$(1) OUT_DIR=$(2) $(OPENROAD) $(if $(wildcard flow/detail_route_$(1).tcl),flow/detail_route_$(1).tcl,flow/detail_route.tcl) $(2)/logs/detail_route.log

$(2)/eco.sha: FORCE | $(2)/5_2_route.odb
	@$(STAMP) $$@ $(2)/5_2_route.odb flow/extract.tcl flow/eco.tcl $(wildcard flow/eco_$(1).tcl) $(wildcard flow/timing_$(1).tcl) $(wildcard flow/eco_shift_$(1).tcl) $(if $(wildcard flow/eco_$(1).tcl),flow/eco_run.sh) flow/corners.tcl \
		$(FLOW_COMMON) $(3) $(4) $(5)

$(2)/5_3_eco.odb: $(2)/eco.sha
	LEVEL=$(1) OUT_DIR=$(2) STAGE=5_2_route $(OPENROAD) flow/extract.tcl $(2)/logs/extract_route.log
	$(if $(wildcard flow/eco_shift_$(1).tcl),LEVEL=$(1) OUT_DIR=$(2) ECO_INPUT=5_2_route ECO_ROUND=0 ECO_ATTEMPTS=$(ECO_ATTEMPTS) flow/eco_run.sh flow/eco_shift_$(1).tcl $(2)/logs/eco_0.log)
	$(if $(wildcard flow/eco_shift_$(1).tcl),LEVEL=$(1) OUT_DIR=$(2) STAGE=5_3_eco $(OPENROAD) flow/extract.tcl $(2)/logs/extract_eco_0.log)
	$(if $(wildcard flow/eco_shift_$(1).tcl),mv $(2)/5_3_eco.odb $(2)/5_3_eco_0.odb)
	$(if $(wildcard flow/eco_shift_$(1).tcl),mv $(2)/5_3_eco.spef $(2)/5_3_eco_0.spef)
	LEVEL=$(1) OUT_DIR=$(2) ECO_INPUT=$(if $(wildcard flow/eco_shift_$(1).tcl),5_3_eco_0,5_2_route) ECO_ROUND=1 $(if $(wildcard flow/eco_$(1).tcl),ECO_ATTEMPTS=$(ECO_ATTEMPTS) flow/eco_run.sh flow/eco_$(1).tcl,$(OPENROAD) flow/eco.tcl) $(2)/logs/eco_1.log
	LEVEL=$(1) OUT_DIR=$(2) STAGE=5_3_eco $(OPENROAD) flow/extract.tcl $(2)/logs/extract_eco.log
	mv $(2)/5_3_eco.odb $(2)/5_3_eco_1.odb
	mv $(2)/5_3_eco.spef $(2)/5_3_eco_1.spef
	LEVEL=$(1) OUT_DIR=$(2) ECO_INPUT=5_3_eco_1 ECO_ROUND=2 $(if $(wildcard flow/eco_$(1).tcl),ECO_ATTEMPTS=$(ECO_ATTEMPTS) flow/eco_run.sh flow/eco_$(1).tcl,$(OPENROAD) flow/eco.tcl) $(2)/logs/eco_2.log

$(2)/finish.sha: FORCE | $(2)/5_3_eco.odb
	@$(STAMP) $$@ $(2)/5_3_eco.odb flow/finish.tcl $(wildcard flow/finish_$(1).tcl) $(wildcard flow/timing_$(1).tcl) flow/corners.tcl $(FLOW_COMMON) \
		$(3) $(4) $(5) $(REPORTS)

$(2)/6_final.odb $(2)/6_final.def $(2)/6_final.v $(2)/6_final.spef &: $(2)/finish.sha
	LEVEL=$(1) OUT_DIR=$(2) $(OPENROAD) $(if $(wildcard flow/finish_$(1).tcl),flow/finish_$(1).tcl,flow/finish.tcl) $(2)/logs/finish.log

$(2)/gds.sha: FORCE | $(2)/6_final.def $(7)
	@$(STAMP) $$@ $(2)/6_final.def flow/gds.py $(7)

$(2)/6_final.gds: $(2)/gds.sha
	klayout -zz -rd DEF_FILE=$(2)/6_final.def -rd "LEF_FILES=$(abspath $(KIT_LEFS) $(6))" \
		-rd "GDS_FILES=$(CELL_GDS_FILES)" -rd "BLOCK_GDS_FILES=$(7)" -rd "EMPTY_CELLS=$(8)" \
		-rd TECH_FILE=$(KLAYOUT_TECH) -rd GDS_FILE=$$@ -r flow/gds.py 2>&1 | tee $(2)/logs/gds.log
endef

$(eval $(call backend_stages,$(ENGINE),$(ENGINE_DIR),$(ENGINE_CFG),$(ENGINE_SDC),,,,))
$(eval $(call backend_stages,$(TOP),$(TOP_DIR),$(TOP_CFG),$(TOP_SDC),$(ENGINE_VIEWS),$(MACRO_LEFS),$(ENGINE_DIR)/6_final.gds,fakeregfile_.*))
