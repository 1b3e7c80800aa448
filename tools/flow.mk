# Place and route of acq with laypnr, one run a stage.
# Each stage reads the previous stage's database and writes its own, with a DEF copy for the open tools.

LAYPNR ?= laypnr
PNR_THREADS := 8

ACQ_BUILD ?= build/acq
ACQ_NETLIST ?= $(ACQ_BUILD)/synth/acq.v
ACQ_SDC ?= constraints/acq_flow.sdc
ACQ_RTL_LIST ?= rtl/files.f

PNR_ENV = DESIGN_NAME=acq \
  NETLIST=$(ACQ_NETLIST) \
  SDC_FILE=$(ACQ_SDC) \
  DONT_USE_FILE=kit/dont_use.txt \
  RTL_LIST=$(ACQ_RTL_LIST) \
  RESULTS_DIR=$(ACQ_BUILD) \
  REPORTS_DIR=$(ACQ_BUILD)/reports

PNR_RUN = $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init

# A stage runs again when the content of its inputs changes, not their dates. Each stage depends on
# a stamp with the checksums of its inputs, which is rewritten only when they differ, so a fresh
# checkout over a kept build folder redoes nothing that is still valid.
STAMPS = $(ACQ_BUILD)/stamps

.PHONY: FORCE
FORCE:

define content_stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

PNR_COMMON = kit/dont_use.txt flow/views.tcl flow/setup.tcl $(ACQ_SDC) $(wildcard $(dir $(ACQ_SDC))*.sdc)

$(eval $(call content_stamp,floorplan,$(ACQ_NETLIST) $(PNR_COMMON) flow/floorplan.tcl flow/scan_replace.tcl flow/pdn.tcl))
$(eval $(call content_stamp,place,$(ACQ_BUILD)/2_floorplan.odb $(PNR_COMMON) $(ACQ_RTL_LIST) flow/place.tcl flow/scan_stitch.tcl flow/reset_tree.tcl))
$(eval $(call content_stamp,cts,$(ACQ_BUILD)/3_place.odb $(PNR_COMMON) flow/cts.tcl tools/hooks/cts.tcl))
$(eval $(call content_stamp,grt,$(ACQ_BUILD)/4_cts.odb $(PNR_COMMON) flow/global_route.tcl))
$(eval $(call content_stamp,route,$(ACQ_BUILD)/5_1_grt.odb $(PNR_COMMON) flow/detail_route.tcl))
$(eval $(call content_stamp,eco,$(ACQ_BUILD)/5_2_route.odb $(PNR_COMMON) flow/eco.tcl))
$(eval $(call content_stamp,final,$(ACQ_BUILD)/5_3_eco.odb $(PNR_COMMON) flow/final.tcl))

$(ACQ_BUILD)/2_floorplan.odb $(ACQ_BUILD)/2_floorplan.def &: $(STAMPS)/floorplan.sha
	mkdir -p $(ACQ_BUILD)/logs $(ACQ_BUILD)/reports
	$(PNR_ENV) $(PNR_RUN) -log $(ACQ_BUILD)/logs/2_floorplan.log flow/floorplan.tcl > /dev/null

$(ACQ_BUILD)/3_place.odb $(ACQ_BUILD)/3_place.def $(ACQ_BUILD)/scan_chains.txt &: $(STAMPS)/place.sha
	$(PNR_ENV) INPUT_DB=$(ACQ_BUILD)/2_floorplan.odb $(PNR_RUN) -log $(ACQ_BUILD)/logs/3_place.log flow/place.tcl > /dev/null

$(ACQ_BUILD)/4_cts.odb $(ACQ_BUILD)/4_cts.def &: $(STAMPS)/cts.sha
	$(PNR_ENV) INPUT_DB=$(ACQ_BUILD)/3_place.odb $(PNR_RUN) -log $(ACQ_BUILD)/logs/4_cts.log flow/cts.tcl > /dev/null

$(ACQ_BUILD)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(PNR_ENV) INPUT_DB=$(ACQ_BUILD)/4_cts.odb $(PNR_RUN) -log $(ACQ_BUILD)/logs/5_1_grt.log flow/global_route.tcl > /dev/null

$(ACQ_BUILD)/5_2_route.odb $(ACQ_BUILD)/5_2_route.def &: $(STAMPS)/route.sha
	$(PNR_ENV) INPUT_DB=$(ACQ_BUILD)/5_1_grt.odb $(PNR_RUN) -log $(ACQ_BUILD)/logs/5_2_route.log flow/detail_route.tcl > /dev/null

$(ACQ_BUILD)/5_3_eco.odb: $(STAMPS)/eco.sha
	$(PNR_ENV) INPUT_DB=$(ACQ_BUILD)/5_2_route.odb $(PNR_RUN) -log $(ACQ_BUILD)/logs/5_3_eco.log flow/eco.tcl > /dev/null

$(ACQ_BUILD)/6_final.odb $(ACQ_BUILD)/6_final.def $(ACQ_BUILD)/6_final.v &: $(STAMPS)/final.sha
	$(PNR_ENV) INPUT_DB=$(ACQ_BUILD)/5_3_eco.odb $(PNR_RUN) -log $(ACQ_BUILD)/logs/6_final.log flow/final.tcl > /dev/null

# Hand-off views: LEF abstract, timing models at both corners and parasitics, from the final database
HANDOFF_DIR ?= $(ACQ_BUILD)/handoff

$(eval $(call content_stamp,handoff,$(ACQ_BUILD)/6_final.odb flow/views.tcl flow/handoff.tcl $(wildcard constraints/*.sdc)))

$(HANDOFF_DIR)/acq_slow.lib $(HANDOFF_DIR)/acq_fast.lib $(HANDOFF_DIR)/acq.lef $(HANDOFF_DIR)/acq_slow.spef &: $(STAMPS)/handoff.sha
	mkdir -p $(HANDOFF_DIR)
	for corner in slow fast; do \
	  CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) INPUT_DB=$(ACQ_BUILD)/6_final.odb SDC_FILE=constraints/acq_func.sdc \
	    $(PNR_RUN) -log $(ACQ_BUILD)/logs/handoff_$$corner.log flow/handoff.tcl > /dev/null || exit 1; \
	done

# Reset trees of the final layout, each corner and mode in a session of its own. Parasitics from the
# sign-off run on the same layout where there is one, else the flow's own extraction.
RESET_SPEF_DIR ?= build/signoff/acq/parasitics
RESET_REPORT = $(ACQ_BUILD)/reports/reset_trees.txt

reset-report: $(ACQ_BUILD)/6_final.odb flow/reset_report.tcl
	rm -f $(RESET_REPORT)
	for corner in slow fast; do \
	  spef=$$(ls $(RESET_SPEF_DIR)/$${corner}_*.spef 2>/dev/null | head -1); \
	  spef=$${spef:-$(ACQ_BUILD)/6_final.spef}; \
	  for mode in func shift; do \
	    CORNER=$$corner MODE_SDC=constraints/acq_$$mode.sdc SPEF=$$spef INPUT_DB=$(ACQ_BUILD)/6_final.odb \
	      $(PNR_RUN) -log $(ACQ_BUILD)/logs/reset_$${corner}_$$mode.log flow/reset_report.tcl > /dev/null || exit 1; \
	    sed -n '/^Reset trees/,$$p' $(ACQ_BUILD)/logs/reset_$${corner}_$$mode.log >> $(RESET_REPORT); \
	  done; \
	done
	cat $(RESET_REPORT)
