# Release 1.3: blocks discarded while a report waits, and the ring's result copy held against a
# core reset, as patches on release 1.2's copy and an ECO on release 1.2's routed layout
#
# The copy under ECO_1_3_TREE takes release 1.2's patches and then these, in order. The model is
# release 1.2's, so the cases must come out as release 1.2's.

ECO_1_3_DIR ?= build/eco_1_3
ECO_1_3_TREE = $(ECO_1_3_DIR)/tree
ECO_1_3_PATCHES = eco/release_1_3/rtl_block_discard.patch eco/release_1_3/rtl_result_commit.patch \
  eco/release_1_3/tb_held_blocks.patch eco/release_1_3/tb_copy_reset.patch
ECO_1_3_TREE_INPUTS = $(ECO_PATCHES) $(ECO_1_3_PATCHES) eco/eco.mk eco/release_1_3/eco.mk $(ECO_COPIED)

.PHONY: eco-1-3-tree

eco-1-3-tree: $(ECO_1_3_TREE)/applied

$(ECO_1_3_DIR)/tree.sha: $(ECO_1_3_TREE_INPUTS) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(ECO_1_3_TREE_INPUTS) > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

$(ECO_1_3_TREE)/applied: $(ECO_1_3_DIR)/tree.sha
	rm -rf $(ECO_1_3_TREE)
	mkdir -p $(ECO_1_3_TREE)
	cp --parents $(ECO_COPIED) $(ECO_1_3_TREE)/
	for patch in $(ECO_PATCHES) $(ECO_1_3_PATCHES); do \
	  patch -d $(ECO_1_3_TREE) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -e 's|^rtl/|$(ECO_1_3_TREE)/rtl/|' rtl/files.f > $(ECO_1_3_TREE)/rtl/files.f
	rm -f $(ECO_1_3_TREE)/rtl/*.orig $(ECO_1_3_TREE)/tb/*.orig
	python3 $(ECO_1_3_TREE)/model/make_cases.py --lanes $(LANES) --out $(ECO_1_3_TREE)/tests/cases --quiet
	python3 $(ECO_1_3_TREE)/model/make_sorter_cases.py --out $(ECO_1_3_TREE)/tests/cases_sorter --quiet
	changed=$$(diff -rq tests $(ECO_1_3_TREE)/tests | grep -v -E '/($(ECO_EXPECTED)) differ$$' || true); \
	  if [ -n "$$changed" ]; then echo "$$changed"; echo "cases changed beyond their expected values"; exit 1; fi
	python3 $(ECO_1_3_TREE)/model/test_model.py > $(ECO_1_3_TREE)/test_model.log 2>&1 \
	  || { tail -5 $(ECO_1_3_TREE)/test_model.log; exit 1; }
	tail -1 $(ECO_1_3_TREE)/test_model.log
	touch $@

# Release 1.2's final layout, which the ECO starts from, by release 1.2's rules. Its stages redo
# nothing while their inputs stay the same.
.PHONY: eco-1-2-layout

eco-1-2-layout:
	$(MAKE) --no-print-directory eco-final

ifneq ($(abspath $(ACQ_BUILD)),$(abspath $(ECO_DIR)))
$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.v: eco-1-2-layout ;
endif

# Scan view of the changed netlist on release 1.2's layout: the new bit of the ring node's end count
# follows the count's other bits in the ring clock's chain
ECO_1_3_SYNTH_DIR = $(ECO_1_3_DIR)/synth
ECO_1_3_NETLIST = $(ECO_1_3_DIR)/netlist/acq.v
ECO_1_3_CHAINS = $(ECO_1_3_DIR)/netlist/scan_chains.txt
ECO_1_3_ANCHORS = --anchor 'u_ring_node.end_count[2]=u_ring_node.end_count[1]$$_DFFE_PP0P_'

$(ECO_1_3_NETLIST) $(ECO_1_3_CHAINS) &: $(ECO_1_3_SYNTH_DIR)/acq.v $(ECO_DIR)/6_final.v $(ECO_CHAINS) flow/eco_netlist.py
	mkdir -p $(dir $(ECO_1_3_NETLIST))
	python3 flow/eco_netlist.py --synth $(ECO_1_3_SYNTH_DIR)/acq.v --released $(ECO_DIR)/6_final.v \
	  --chains $(ECO_CHAINS) $(ECO_1_3_ANCHORS) --out $(ECO_1_3_NETLIST) --chains-out $(ECO_1_3_CHAINS)

# The final stage, GDS and hand-off views come from the release's own rules, run in ECO_1_3_DIR on
# the ECO's routed database
ECO_1_3_MAKE = $(MAKE) --no-print-directory ACQ_BUILD=$(ECO_1_3_DIR) ACQ_NETLIST=$(ECO_1_3_NETLIST) \
  ACQ_RTL_LIST=$(ECO_1_3_TREE)/rtl/files.f -o $(ECO_1_3_DIR)/5_3_eco.odb

.PHONY: eco-1-3 eco-1-3-final eco-1-3-handoff eco-1-3-views eco-1-3-picture eco-1-3-clock-arrivals

eco-1-3: $(ECO_1_3_DIR)/5_3_eco.odb

eco-1-3-final: $(ECO_1_3_DIR)/5_3_eco.odb
	$(ECO_1_3_MAKE) final gds

eco-1-3-handoff: eco-1-3-final
	$(ECO_1_3_MAKE) handoff

# views/ holds release 1.3's abstract and timing views
eco-1-3-views: eco-1-3-handoff
	$(ECO_1_3_MAKE) views

# Clock arrivals of the integration notes, on release 1.3's hand-off parasitics
eco-1-3-clock-arrivals: eco-1-3-handoff
	$(ECO_1_3_MAKE) clock-arrivals

eco-1-3-picture: $(ECO_1_3_DIR)/6_final.def flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_1_3_DIR)/6_final.def CELLS=$(ECO_1_3_DIR)/eco_cells_final.txt \
	  IMAGE=$(ECO_1_3_DIR)/eco_cells.png $(or $(OPENROAD),openroad) -gui -exit -no_init -no_splash flow/eco_picture.tcl \
	  > $(ECO_1_3_DIR)/logs/eco_picture.log 2>&1
	grep "^ECO cells" $(ECO_1_3_DIR)/logs/eco_picture.log

# The release's own checks on release 1.3: four-state check and clock gate checks of the patched
# RTL, the bench runs of release 1.2's removal ends and of the two mends, each also failing where it
# must, and the scan flush, equivalence, layout checks and views of the ECO's layout
ECO_1_3_SIGNOFF_OUT ?= build/signoff/acq-eco-1-3
ECO_1_3_CHECK_MAKE = $(ECO_1_3_MAKE) RTL_LIST=$(ECO_1_3_TREE)/rtl/files.f

.PHONY: eco-1-3-scan-flush eco-1-3-scan-flush-test eco-1-3-xcheck eco-1-3-xcheck-test eco-1-3-gate-checks \
  eco-1-3-bench-ends eco-1-3-own-checks eco-1-3-check-views eco-1-3-checks

eco-1-3-scan-flush:
	$(ECO_1_3_CHECK_MAKE) scan-flush SCAN_FLUSH_NETLIST=$(ECO_1_3_DIR)/6_final.v SCAN_FLUSH_CHAINS=$(ECO_1_3_CHAINS) \
	  SCAN_FLUSH_DIR=$(ECO_1_3_DIR)/scan_flush

eco-1-3-scan-flush-test:
	$(ECO_1_3_CHECK_MAKE) scan-flush-test SCAN_FLUSH_NETLIST=$(ECO_1_3_DIR)/6_final.v \
	  SCAN_FLUSH_CHAINS=$(ECO_1_3_CHAINS) SCAN_FLUSH_DIR=$(ECO_1_3_DIR)/scan_flush \
	  SCAN_FLUSH_BAD_DIR=$(ECO_1_3_DIR)/scan_flush_bad

eco-1-3-xcheck: $(ECO_1_3_TREE)/applied
	$(ECO_1_3_CHECK_MAKE) xcheck XCHECK_DIR=$(ECO_1_3_DIR)/xcheck

eco-1-3-xcheck-test: $(ECO_1_3_TREE)/applied
	! $(ECO_1_3_CHECK_MAKE) xcheck XCHECK_ARGS=+skip_reset XCHECK_DIR=$(ECO_1_3_DIR)/xcheck_bad
	@echo "xcheck fails on the patched RTL without reset, as it must"

eco-1-3-gate-checks: GATE_BENCH = $(addprefix $(ECO_1_3_TREE)/,tb/acq_tb_pkg.sv tb/acq_tb_if.sv tb/acq_tb.sv \
  tb/acq_gate_checks.sv)
eco-1-3-gate-checks: GATE_RUN = +test=workload +cases=$(ECO_1_3_TREE)/tests/cases
eco-1-3-gate-checks: $(ECO_1_3_TREE)/applied
	$(call gate_run,$(ECO_1_3_DIR)/gate_checks,$$(sed -e 's/\#.*//' $(ECO_1_3_TREE)/rtl/files.f))
	grep -q "^BENCH PASS" $(ECO_1_3_DIR)/gate_checks/run.log
	! grep -q "Assertion failed" $(ECO_1_3_DIR)/gate_checks/run.log

eco-1-3-own-checks:
	$(ECO_1_3_CHECK_MAKE) own-checks SIGNOFF_OUT=$(ECO_1_3_SIGNOFF_OUT)

eco-1-3-check-views:
	$(ECO_1_3_CHECK_MAKE) check-views

include eco/release_1_3/bench.mk

ECO_1_3_CHECKS = eco-1-3-xcheck eco-1-3-xcheck-test eco-1-3-gate-checks eco-1-3-bench-ends eco-1-3-bench-abort-reset \
  eco-1-3-bench-abort-reset-test eco-1-3-bench-held \
  eco-1-3-bench-held-test eco-1-3-bench-copy eco-1-3-bench-copy-test eco-1-3-scan-flush eco-1-3-scan-flush-test \
  eco-1-3-equiv eco-1-3-equiv-test eco-1-3-own-checks eco-1-3-check-views

# All of them, each run and the target failing if any did
eco-1-3-checks:
	status=0; \
	for target in $(ECO_1_3_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "FAILED: make $$target"; status=1; }; \
	done; \
	exit $$status
