# Release 1.2: the changed RTL, model and bench, as patches applied to a copy of the released tree
#
# Release 1.1's files stay as they are. The copy under ECO_TREE (the RTL, the model, the cases and the
# bench sources) gets the patches in the order below, and the patched model writes the bench cases
# again. Only the expected values may change there, so the rule fails if any other file of a case
# differs from the released one.

ECO_DIR ?= build/eco
ECO_TREE = $(ECO_DIR)/tree
ECO_PATCHES = eco/rtl_sorter.patch eco/model.patch eco/tb_gate_checks.patch eco/tb_removal_ends.patch
ECO_EXPECTED = report\.hex|ring\.hex
ECO_COPIED = $(sort $(shell find rtl model tests -type f -not -name '*.pyc') $(wildcard tb/*.sv tb/*.py))
ECO_TREE_INPUTS = $(ECO_PATCHES) eco/eco.mk $(ECO_COPIED)

.PHONY: eco-tree

eco-tree: $(ECO_TREE)/applied

$(ECO_DIR)/tree.sha: $(ECO_TREE_INPUTS) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(ECO_TREE_INPUTS) > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

$(ECO_TREE)/applied: $(ECO_DIR)/tree.sha
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp --parents $(ECO_COPIED) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_TREE) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -e 's|^rtl/|$(ECO_TREE)/rtl/|' rtl/files.f > $(ECO_TREE)/rtl/files.f
	rm -f $(ECO_TREE)/rtl/*.orig $(ECO_TREE)/tb/*.orig
	python3 $(ECO_TREE)/model/make_cases.py --lanes $(LANES) --out $(ECO_TREE)/tests/cases --quiet
	python3 $(ECO_TREE)/model/make_sorter_cases.py --out $(ECO_TREE)/tests/cases_sorter --quiet
	changed=$$(diff -rq tests $(ECO_TREE)/tests | grep -v -E '/($(ECO_EXPECTED)) differ$$' || true); \
	  if [ -n "$$changed" ]; then echo "$$changed"; echo "cases changed beyond their expected values"; exit 1; fi
	diff -rq tests $(ECO_TREE)/tests | sed -e 's|^Files tests/\([^ ]*\) and .* differ$$|expected values changed: \1|'
	python3 $(ECO_TREE)/model/test_model.py > $(ECO_TREE)/test_model.log 2>&1 || { tail -5 $(ECO_TREE)/test_model.log; exit 1; }
	tail -1 $(ECO_TREE)/test_model.log
	touch $@

# The long saturation case, for the long bench run of make signoff only (several minutes)
$(ECO_TREE)/long_cases: $(ECO_TREE)/applied
	python3 $(ECO_TREE)/model/make_cases.py --lanes $(LANES) --long --out $(ECO_TREE)/tests/cases --quiet
	changed=$$(diff -rq tests $(ECO_TREE)/tests | grep -v -E '/($(ECO_EXPECTED)) differ$$' || true); \
	  if [ -n "$$changed" ]; then echo "$$changed"; echo "cases changed beyond their expected values"; exit 1; fi
	touch $@

# Scan view of the changed netlist: the released flop kinds and chains, with the new registers of
# the noise group after noise_carry
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_DIR)/netlist/acq.v
ECO_CHAINS = $(ECO_DIR)/netlist/scan_chains.txt
ECO_ANCHORS = --anchor 'u_sorter.remov=u_sorter.noise_carry$$_DFF_PP0_' \
  --anchor 'u_sorter.round_negative=u_sorter.noise_carry$$_DFF_PP0_'

$(ECO_NETLIST) $(ECO_CHAINS) &: $(ECO_SYNTH_DIR)/acq.v $(ACQ_BUILD)/6_final.v $(ACQ_BUILD)/scan_chains.txt flow/eco_netlist.py
	mkdir -p $(dir $(ECO_NETLIST))
	python3 flow/eco_netlist.py --synth $(ECO_SYNTH_DIR)/acq.v --released $(ACQ_BUILD)/6_final.v \
	  --chains $(ACQ_BUILD)/scan_chains.txt $(ECO_ANCHORS) --out $(ECO_NETLIST) --chains-out $(ECO_CHAINS)

# The ECO's final stage, GDS and hand-off views come from the release's own rules, run in ECO_DIR on
# the ECO's routed database, which they must take as it is
ECO_MAKE = $(MAKE) --no-print-directory ACQ_BUILD=$(ECO_DIR) ACQ_NETLIST=$(ECO_NETLIST) \
  ACQ_RTL_LIST=$(ECO_TREE)/rtl/files.f -o $(ECO_DIR)/5_3_eco.odb

.PHONY: eco eco-final eco-handoff eco-views

eco: $(ECO_DIR)/5_3_eco.odb

eco-final: $(ECO_DIR)/5_3_eco.odb
	$(ECO_MAKE) final gds

eco-handoff: eco-final
	$(ECO_MAKE) handoff

# Picture of the ECO's cells on its final layout, for the run record
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/6_final.def flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_DIR)/6_final.def CELLS=$(ECO_DIR)/eco_cells_final.txt \
	  IMAGE=$(ECO_DIR)/eco_cells.png $(or $(OPENROAD),openroad) -gui -exit -no_init -no_splash flow/eco_picture.tcl \
	  > $(ECO_DIR)/logs/eco_picture.log 2>&1
	grep "^ECO cells" $(ECO_DIR)/logs/eco_picture.log

# Release 1.2's abstract and timing views into views/, which has held release 1.3's since that release
eco-views: eco-handoff
	$(ECO_MAKE) views

# The release's own checks on the ECO: equivalence of its final netlist with the patched RTL, the
# scan flush through every chain, the four-state check of the patched RTL, the clock gate checks
# with the patched bench, the cell audit, floorplan and clock checks of own-checks, and the views
ECO_SIGNOFF_OUT ?= build/signoff/acq-eco
ECO_CHECK_MAKE = $(ECO_MAKE) RTL_LIST=$(ECO_TREE)/rtl/files.f

.PHONY: eco-equiv eco-equiv-test eco-scan-flush eco-scan-flush-test eco-xcheck eco-xcheck-test \
  eco-gate-checks eco-own-checks eco-check-views eco-checks

# eco-equiv and eco-equiv-test, which need the proof's own settings, are in tools/eco.mk

eco-scan-flush:
	$(ECO_CHECK_MAKE) scan-flush SCAN_FLUSH_NETLIST=$(ECO_DIR)/6_final.v SCAN_FLUSH_CHAINS=$(ECO_CHAINS) \
	  SCAN_FLUSH_DIR=$(ECO_DIR)/scan_flush

eco-scan-flush-test:
	$(ECO_CHECK_MAKE) scan-flush-test SCAN_FLUSH_NETLIST=$(ECO_DIR)/6_final.v SCAN_FLUSH_CHAINS=$(ECO_CHAINS) \
	  SCAN_FLUSH_DIR=$(ECO_DIR)/scan_flush SCAN_FLUSH_BAD_DIR=$(ECO_DIR)/scan_flush_bad

eco-xcheck: $(ECO_TREE)/applied
	$(ECO_CHECK_MAKE) xcheck XCHECK_DIR=$(ECO_DIR)/xcheck

eco-xcheck-test: $(ECO_TREE)/applied
	! $(ECO_CHECK_MAKE) xcheck XCHECK_ARGS=+skip_reset XCHECK_DIR=$(ECO_DIR)/xcheck_bad
	@echo "xcheck fails on the patched RTL without reset, as it must"

eco-gate-checks: GATE_BENCH = $(addprefix $(ECO_TREE)/,tb/acq_tb_pkg.sv tb/acq_tb_if.sv tb/acq_tb.sv tb/acq_gate_checks.sv)
eco-gate-checks: GATE_RUN = +test=workload +cases=$(ECO_TREE)/tests/cases
eco-gate-checks: $(ECO_TREE)/applied
	$(call gate_run,$(ECO_DIR)/gate_checks,$$(sed -e 's/\#.*//' $(ECO_TREE)/rtl/files.f))
	grep -q "^BENCH PASS" $(ECO_DIR)/gate_checks/run.log
	! grep -q "Assertion failed" $(ECO_DIR)/gate_checks/run.log

eco-own-checks:
	$(ECO_CHECK_MAKE) own-checks SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

eco-check-views:
	$(ECO_CHECK_MAKE) check-views

# All of them, each run and the target failing if any did
eco-checks:
	status=0; \
	for target in eco-xcheck eco-xcheck-test eco-gate-checks eco-bench-ends eco-bench-ends-test eco-scan-flush \
	  eco-scan-flush-test eco-equiv eco-equiv-test eco-own-checks eco-check-views; do \
	  $(MAKE) --no-print-directory $$target || { echo "FAILED: make $$target"; status=1; }; \
	done; \
	exit $$status

# Ends of a search across the peak removal: ABORT, each reset alone and a START behind an ABORT,
# swept one core cycle a step, in a bench run of its own on the patched copy (about 2 minutes).
# The test copy's clear no longer stops the removal, which the restart sweep must see.
ECO_ENDS_DIR = $(ECO_DIR)/removal_ends
ECO_ENDS_SWEEPS = abort sample_reset core_reset ring_reset restart
ECO_ENDS_BENCH = $(addprefix $(ECO_TREE)/tb/,acq_tb_pkg.sv acq_tb_if.sv acq_removal_ends_tb.sv)

# Build from the RTL folder $(1) into $(2)
define eco_ends_build
	mkdir -p $(2)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module acq_removal_ends_tb -I$(ECO_TREE)/tb -I$(1) $(BENCH_MODELS) \
	  $$(sed -e 's/\#.*//' -e 's|$(ECO_TREE)/rtl/|$(1)/|' $(ECO_TREE)/rtl/files.f) $(ECO_ENDS_BENCH) \
	  --Mdir $(2)/obj -o bench -j 3 > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

.PHONY: eco-bench-ends eco-bench-ends-test

eco-bench-ends: $(ECO_TREE)/applied
	$(call eco_ends_build,$(ECO_TREE)/rtl,$(ECO_ENDS_DIR))
	for sweep in $(ECO_ENDS_SWEEPS); do \
	  $(ECO_ENDS_DIR)/obj/bench +test=$$sweep +cases=$(ECO_TREE)/tests/cases +period_ns=$(BENCH_PERIOD_NS) \
	    > $(ECO_ENDS_DIR)/$$sweep.log 2>&1 & \
	done; wait
	status=0; for sweep in $(ECO_ENDS_SWEEPS); do \
	  grep -E "sweep|^ERROR|^BENCH" $(ECO_ENDS_DIR)/$$sweep.log | head -8; \
	  grep -q "^BENCH PASS" $(ECO_ENDS_DIR)/$$sweep.log || { echo "FAILED: $$sweep sweep"; status=1; }; \
	done; exit $$status

eco-bench-ends-test: $(ECO_TREE)/applied
	rm -rf $(ECO_ENDS_DIR)_bad
	mkdir -p $(ECO_ENDS_DIR)_bad
	cp -r $(ECO_TREE)/rtl $(ECO_ENDS_DIR)_bad/rtl
	sed -i "/Peak removal steps/,/end else if (clear) begin/ s/end else if (clear) begin/end else if (1'b0) begin/" \
	  $(ECO_ENDS_DIR)_bad/rtl/acq_sorter.sv
	! cmp -s $(ECO_TREE)/rtl/acq_sorter.sv $(ECO_ENDS_DIR)_bad/rtl/acq_sorter.sv
	$(call eco_ends_build,$(ECO_ENDS_DIR)_bad/rtl,$(ECO_ENDS_DIR)_bad)
	$(ECO_ENDS_DIR)_bad/obj/bench +test=restart +cases=$(ECO_TREE)/tests/cases +period_ns=$(BENCH_PERIOD_NS) \
	  > $(ECO_ENDS_DIR)_bad/restart.log 2>&1 || true
	grep -E "^ERROR|^BENCH" $(ECO_ENDS_DIR)_bad/restart.log | head -5
	! grep -q "^BENCH PASS" $(ECO_ENDS_DIR)_bad/restart.log
	grep -q "^ERROR" $(ECO_ENDS_DIR)_bad/restart.log
	@echo "the removal ends bench fails when a clear does not stop the removal, as it must"
