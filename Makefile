# Badgerhole-ACQ: synthesis, layout and checks of the flat block acq

.DEFAULT_GOAL := place

# Lanes as the RTL declares them, unless given on the command line
LANES ?= $(shell sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' rtl/acq.sv)

include kit/kit.mk
include tools/synth.mk
include tools/flow.mk
include tools/xcheck.mk
include tools/scan_flush.mk
include checks/checks.mk
include tb/bench.mk
include eco/eco.mk
include tools/eco.mk
include eco/release_1_3/eco.mk
include tools/eco_1_3.mk

OPENROAD ?= openroad
SIGNOFF ?= signoff

.PHONY: floorplan place cts global-route route eco final gds handoff power-sources check-floorplan picture early ci signoff \
  pin-table clock-arrivals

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

# Views for chip integration: GDS, LEF, Liberty and SPEF at both corners, netlist, the SDC of each
# mode, and the restricted cell list with its script
handoff: $(ACQ_BUILD)/6_final.gds $(HANDOFF_DIR)/acq.lef
	cp $(ACQ_BUILD)/6_final.gds $(HANDOFF_DIR)/acq.gds
	cp $(ACQ_BUILD)/6_final.v $(HANDOFF_DIR)/acq.v
	cp kit/approved_cells.txt kit/removed_cells.txt kit/make_cell_list.py $(HANDOFF_DIR)/
	ls $(HANDOFF_DIR)

# The abstract and the timing views are committed, so that the neighbours' owners can read them
.PHONY: views
views: $(HANDOFF_DIR)/acq.lef $(HANDOFF_DIR)/acq_slow.lib $(HANDOFF_DIR)/acq_fast.lib
	mkdir -p views
	cp $^ views/

# The pin table of the integration notes, from the final DEF
pin-table: $(ACQ_BUILD)/6_final.def
	python3 flow/pin_table.py $< --update doc/integration.rst \
	  --source "the final layout of commit $$(git rev-parse --short HEAD) ($<)"

# Clock arrivals at the registers and memories for the integration notes, on the hand-off SPEF
clock-arrivals: $(ACQ_BUILD)/6_final.def $(HANDOFF_DIR)/acq.lef
	DEF=$< SDC=constraints/acq_func.sdc SPEF_SLOW=$(HANDOFF_DIR)/acq_slow.spef SPEF_FAST=$(HANDOFF_DIR)/acq_fast.spef \
	  OUTPUT=$(ACQ_BUILD)/reports/clock_arrivals.txt \
	  $(OPENROAD) -exit -no_init -no_splash -threads 2 flow/clock_arrivals.tcl > $(ACQ_BUILD)/reports/clock_arrivals.log 2>&1
	cat $(ACQ_BUILD)/reports/clock_arrivals.txt

# Sign-off feed points where the chip's TopMetal2 straps cross the block's TopMetal1 pins
power-sources: $(ACQ_BUILD)/6_final.def
	python3 flow/power_sources.py $< -o signoff/acq_power.toml

# Constraints against the limits, on the placed layout
early: $(ACQ_BUILD)/3_place.def
	$(SIGNOFF) run signoff/acq.toml --early $<

# Every landing: the sign-off's function checks, the layout run and the project's own short checks
# run side by side, each in its own order and stopping at its first failure. The design that ships
# is release 1.3, so the function checks read its patched copy (signoff/acq_eco_1_3.toml), and the
# layout runs release 1.1's flow to its final layout, release 1.2's ECO to its final layout, and
# then release 1.3's ECO through its routing. The sign-off's checks on that layout fail on an
# unconstrained endpoint (constrained), a constraint that matches nothing (sdc, exceptions), an
# illegal macro (macros, placement), an unconnected supply (grid), an unrouted net or a router
# violation (routing) and negative slack (slack), unless signoff/pending lists it, and frozen holds
# the ECO to release 1.2's layout.
CI_FUNCTION_CHECKS = lock,design,bench,mutants,coverage
CI_LAYOUT_CHECKS = sdc,constrained,exceptions,macros,grid,placement,slack,frozen
CI_ROUTING_CHECKS = routing
CI_ECO_CONFIG = signoff/acq_eco_1_3.toml

# The whole-lane proofs of survivors 11 and 21 (valid, restart) took 5 minutes alone and were still
# open after 40 beside the rest of CI, so CI runs the other proofs and make signoff runs all
CI_PROOF_TASKS = $(filter-out valid restart,$(PROOF_TASKS))

# The layout tools run on 8 threads and the function checks get the cores left over. The short
# checks take one core, which the layout part leaves free in its single-threaded steps. The mutation
# check in the function part is the longest step, so it starts at once.
CI_FUNCTION_CORES ?= $(shell n=$$(nproc); echo $$(( n > 10 ? n - 8 : 2 )))

.PHONY: ci-function ci-layout ci-own

# Each step's wall time goes to CI_TIMES, so that a slow landing shows which step bounds it
CI_TIMES = $(ACQ_BUILD)/reports/ci_times.txt
ci_step = @start=$$(date +%s); echo "== $(2)"; $(1) || exit 1; \
  echo "$(3) $(2): $$(( $$(date +%s) - start )) s" >> $(CI_TIMES)

# The patched copies come first, since all three parts read them
ci:
	@mkdir -p $(dir $(CI_TIMES)); rm -f $(CI_TIMES)
	@start=$$(date +%s); $(MAKE) --no-print-directory eco-tree eco-1-3-tree \
	  && $(MAKE) -j3 --output-sync=target ci-function ci-layout ci-own; status=$$?; \
	  echo "all: $$(( $$(date +%s) - start )) s" >> $(CI_TIMES); cat $(CI_TIMES); exit $$status

ci-function:
	$(call ci_step,$(SIGNOFF) run $(CI_ECO_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(CI_FUNCTION_CORES) \
	  --out build/signoff/ci_function,signoff $(CI_FUNCTION_CHECKS),function)

ci-own:
	$(call ci_step,$(MAKE) -j1 audit-test,audit-test,own)
	$(call ci_step,python3 model/test_model.py,model,own)
	$(call ci_step,$(MAKE) -j1 eco-1-3-xcheck,eco-1-3-xcheck,own)
	$(call ci_step,$(MAKE) -j1 eco-1-3-xcheck-test,eco-1-3-xcheck-test,own)
	$(call ci_step,$(MAKE) -j2 --output-sync=target mutant-proofs mutant-proofs-test PROOF_TASKS="$(CI_PROOF_TASKS)",mutant-proofs and their test,own)
	$(call ci_step,$(MAKE) -j1 eco-1-3-gate-checks,eco-1-3-gate-checks,own)
	$(call ci_step,$(MAKE) -j1 eco-1-3-bench-ends,eco-1-3-bench-ends,own)
	$(call ci_step,$(MAKE) -j1 eco-1-3-bench-held eco-1-3-bench-held-test,eco-1-3-bench-held and its test,own)
	$(call ci_step,$(MAKE) -j1 eco-1-3-bench-copy eco-1-3-bench-copy-test,eco-1-3-bench-copy and its test,own)
	$(call ci_step,$(MAKE) -j1 eco-1-3-bench-abort-reset,eco-1-3-bench-abort-reset,own)
	$(call ci_step,$(MAKE) -j1 gate-checks-test,gate-checks-test,own)

# The layout part overlaps what need not wait. The placed-layout checks run beside the tree and the
# routing. Once the ECO's layout is final, the sign-off's routing check, its longest, runs in a
# sign-off run of its own on CI_ROUTING_JOBS tiles at a time, beside the other layout checks on
# CI_LAYOUT_CORES and beside the netlist checks and the hand-off. The own layout checks read the
# timing run's parasitics, so they follow it.
CI_LAYOUT_CORES ?= 4
CI_ROUTING_JOBS ?= 3

.PHONY: ci-layout-route ci-layout-placed ci-layout-signoff ci-layout-routing ci-layout-netlist

ci-layout:
	$(call ci_step,$(MAKE) -j1 synth,synth,layout)
	$(call ci_step,$(MAKE) -j1 place,place,layout)
	$(call ci_step,$(MAKE) -j2 --output-sync=target ci-layout-route ci-layout-placed,route beside the placed checks,layout)
	$(call ci_step,$(MAKE) -j1 eco-final,release 1.2 eco to its final layout,layout)
	$(call ci_step,$(MAKE) -j1 eco-1-3-final,release 1.3 eco through its routing,layout)
	$(call ci_step,$(MAKE) -j3 --output-sync=target ci-layout-routing ci-layout-signoff ci-layout-netlist,final checks,layout)

ci-layout-route:
	$(call ci_step,$(MAKE) -j1 final gds,final gds,layout)

ci-layout-placed:
	$(call ci_step,$(MAKE) -j1 check-floorplan,check-floorplan,layout)
	$(call ci_step,$(MAKE) -j1 early,early,layout)

ci-layout-signoff:
	$(call ci_step,$(SIGNOFF) run $(CI_ECO_CONFIG) --only $(CI_LAYOUT_CHECKS) -j $(CI_LAYOUT_CORES) \
	  --out build/signoff/ci_layout,signoff $(CI_LAYOUT_CHECKS),layout)
	$(call ci_step,$(MAKE) -j1 eco-1-3-own-checks ECO_1_3_SIGNOFF_OUT=build/signoff/ci_layout,eco-1-3-own-checks,layout)

ci-layout-routing:
	$(call ci_step,$(SIGNOFF) run $(CI_ECO_CONFIG) --only $(CI_ROUTING_CHECKS) -j $(CI_ROUTING_JOBS) \
	  --out build/signoff/ci_routing,signoff $(CI_ROUTING_CHECKS),layout)

ci-layout-netlist:
	$(call ci_step,$(MAKE) -j1 eco-1-3-equiv,eco-1-3-equiv,layout)
	$(call ci_step,$(MAKE) -j1 eco-1-3-scan-flush,eco-1-3-scan-flush,layout)
	$(call ci_step,$(MAKE) -j1 eco-1-3-handoff,eco-1-3-handoff,layout)
	$(call ci_step,$(MAKE) -j1 eco-1-3-check-views,eco-1-3-check-views,layout)
	$(call ci_step,$(ECO_1_3_MAKE) picture,picture,layout)

# From a clean checkout to GDS and the hand-off views of release 1.3, through release 1.1's flow and
# release 1.2's ECO, with release 1.1's hand-off views, which the failing inputs of own-checks-test
# are made from, then the whole sign-off of release 1.3 and every check of the project's own that
# applies to it, each seen failing on its bad input too. The long runs of the saturation bench go
# beside the sign-off. Every step runs, and the target fails if any did. The sign-offs and layout
# checks of releases 1.1 and 1.2 (signoff/acq.toml, signoff/acq_eco.toml, the own checks of their
# layouts and make eco-checks) stay in the tree, and run at the commits that the README names.
OWN_CHECKS = audit-test check-floorplan own-checks-test mutant-proofs mutant-proofs-test gate-checks-test reset-report
LONG_CHECKS = bench-saturation bench-saturation-test
LONG_LOGS = $(ACQ_BUILD)/reports/long_checks

# A release adds the release bars: make signoff SIGNOFF_FLAGS=--release
SIGNOFF_FLAGS ?=

signoff: handoff eco-1-3-handoff
	status=0; \
	rm -rf $(LONG_LOGS); mkdir -p $(LONG_LOGS); \
	( for target in $(LONG_CHECKS); do \
	    $(MAKE) --no-print-directory $$target > $(LONG_LOGS)/$$target.log 2>&1 || touch $(LONG_LOGS)/$$target.failed; \
	  done ) & long=$$!; \
	$(SIGNOFF) run signoff/acq_eco_1_3.toml $(SIGNOFF_FLAGS) || status=1; \
	for target in $(OWN_CHECKS) $(ECO_1_3_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "FAILED: make $$target"; status=1; }; \
	done; \
	wait $$long; \
	for target in $(LONG_CHECKS); do \
	  echo "make $$target:"; tail -n 8 $(LONG_LOGS)/$$target.log; \
	  if [ -e $(LONG_LOGS)/$$target.failed ]; then echo "FAILED: make $$target"; status=1; fi; \
	done; \
	exit $$status
