# Badgerhole-ACQ: synthesis, layout and checks of the flat block acq

.DEFAULT_GOAL := place

# Lanes as the RTL declares them, unless given on the command line
LANES ?= $(shell sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' rtl/acq.sv)

include kit/kit.mk
include tools/synth.mk
include tools/flow.mk
include tools/xcheck.mk
include tools/scan_flush.mk

OPENROAD ?= openroad
SIGNOFF ?= signoff

.PHONY: floorplan place cts global-route route eco final gds check-floorplan picture early ci signoff

floorplan: $(ACQ_BUILD)/2_floorplan.odb

place: $(ACQ_BUILD)/3_place.odb

cts: $(ACQ_BUILD)/4_cts.odb

global-route: $(ACQ_BUILD)/5_1_grt.odb

route: $(ACQ_BUILD)/5_2_route.odb

eco: $(ACQ_BUILD)/5_3_eco.odb

final: $(ACQ_BUILD)/6_final.def

gds: $(ACQ_BUILD)/6_final.gds

# The GDS merge runs in KLayout's Python module
KLAYOUT_PYTHON ?= python3
ACQ_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

$(ACQ_BUILD)/6_final.gds: $(ACQ_BUILD)/6_final.def flow/stream.py
	$(KLAYOUT_PYTHON) flow/stream.py --def $< --top acq $(addprefix --macro ,$(ACQ_MACROS)) --out $(ACQ_BUILD)/6_final_part.gds
	mv $(ACQ_BUILD)/6_final_part.gds $@

# Floorplan and scan targets, held on the placed layout
check-floorplan: $(ACQ_BUILD)/3_place.def
	DEF=$< NETLIST=$(ACQ_NETLIST) RTL_LIST=$(ACQ_RTL_LIST) \
	  $(OPENROAD) -exit -no_init -no_splash flow/check_floorplan.tcl > $(ACQ_BUILD)/reports/check_floorplan.log 2>&1 \
	  || { grep -v "ODB-" $(ACQ_BUILD)/reports/check_floorplan.log; exit 1; }
	grep -v "ODB-" $(ACQ_BUILD)/reports/check_floorplan.log

picture: $(ACQ_BUILD)/6_final.png

$(ACQ_BUILD)/%.png: $(ACQ_BUILD)/%.def flow/picture.tcl flow/views.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > /dev/null

# Constraints against the limits, on the placed layout
early: $(ACQ_BUILD)/3_place.def
	$(SIGNOFF) run signoff/acq.toml --early $<

# Every landing, in order, stopping at the first failure
CI_SIGNOFF_ONLY = lock,design,bench,mutants

ci:
	$(MAKE) audit-test
	python3 model/test_model.py
	$(MAKE) xcheck
	$(MAKE) xcheck-test
	$(SIGNOFF) run signoff/acq.toml --only $(CI_SIGNOFF_ONLY)
	$(MAKE) synth
	$(MAKE) floorplan place
	$(MAKE) check-floorplan
	$(MAKE) early
	$(MAKE) picture

# The whole sign-off on what the flow builds so far. The clock tree, routing and GDS stages are not
# in the flow yet, so the checks of the routed layout fail for want of their files.
signoff: synth place check-floorplan picture
	$(SIGNOFF) run signoff/acq.toml
