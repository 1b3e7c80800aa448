# Release 1.2: the changed RTL, model and bench, as patches applied to a copy of the released tree
#
# Release 1.1's files stay as they are. The copy under ECO_TREE (the RTL, the model, the cases and the
# bench sources) gets the patches in the order below, and the patched model writes the bench cases
# again. Only the expected values may change there, so the rule fails if any other file of a case
# differs from the released one.

ECO_DIR ?= build/eco
ECO_TREE = $(ECO_DIR)/tree
ECO_PATCHES = eco/rtl_sorter.patch eco/model.patch eco/tb_gate_checks.patch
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

.PHONY: eco eco-final eco-handoff

eco: $(ECO_DIR)/5_3_eco.odb

eco-final: $(ECO_DIR)/5_3_eco.odb
	$(ECO_MAKE) final gds

eco-handoff: eco-final
	$(ECO_MAKE) handoff

# The release's own checks on the ECO: equivalence of its final netlist with the patched RTL, the
# scan flush through every chain, the four-state check of the patched RTL, the clock gate checks
# with the patched bench, the cell audit, floorplan and clock checks of own-checks, and the views
ECO_SIGNOFF_OUT ?= build/signoff/acq-eco
ECO_CHECK_MAKE = $(ECO_MAKE) RTL_LIST=$(ECO_TREE)/rtl/files.f

.PHONY: eco-equiv eco-equiv-test eco-scan-flush eco-scan-flush-test eco-xcheck eco-xcheck-test \
  eco-gate-checks eco-own-checks eco-check-views eco-checks

eco-equiv:
	$(ECO_CHECK_MAKE) equiv-final EQ_NETLIST=$(ECO_DIR)/6_final.v EQCHECK_HINTS=$(ECO_SYNTH_DIR)/stages \
	  EQ_DIR=$(realpath build)/eco/eqcheck_final

eco-equiv-test:
	$(ECO_CHECK_MAKE) equiv-final-test EQ_NETLIST=$(ECO_DIR)/6_final.v EQCHECK_HINTS=$(ECO_SYNTH_DIR)/stages \
	  EQ_DIR=$(realpath build)/eco/eqcheck_final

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
	for target in eco-xcheck eco-xcheck-test eco-gate-checks eco-scan-flush eco-scan-flush-test eco-equiv \
	  eco-equiv-test eco-own-checks eco-check-views; do \
	  $(MAKE) --no-print-directory $$target || { echo "FAILED: make $$target"; status=1; }; \
	done; \
	exit $$status
