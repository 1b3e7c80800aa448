# Bench runs of release 1.3, each built with Verilator from an RTL folder of the patched copy

ECO_1_3_BENCH_INC = -I$(ECO_1_3_TREE)/tb

# Build top $(1) from the RTL folder $(2), with the bench files $(3) and options $(5), into $(4)
define eco_1_3_build
	mkdir -p $(4)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $(5) \
	  --top-module $(1) $(ECO_1_3_BENCH_INC) -I$(2) $(BENCH_MODELS) \
	  $$(sed -e 's/\#.*//' -e 's|$(ECO_1_3_TREE)/rtl/|$(2)/|' $(ECO_1_3_TREE)/rtl/files.f) $(3) \
	  --Mdir $(4)/obj -o bench -j 3 > $(4)/build.log 2>&1 || { tail -20 $(4)/build.log; exit 1; }
endef

# Release 1.2's sweep of the ends of a search across the peak removal
ECO_1_3_ENDS_DIR = $(ECO_1_3_DIR)/removal_ends
ECO_1_3_ENDS_BENCH = $(addprefix $(ECO_1_3_TREE)/tb/,acq_tb_pkg.sv acq_tb_if.sv acq_removal_ends_tb.sv)

.PHONY: eco-1-3-bench-ends

eco-1-3-bench-ends: $(ECO_1_3_TREE)/applied
	$(call eco_1_3_build,acq_removal_ends_tb,$(ECO_1_3_TREE)/rtl,$(ECO_1_3_ENDS_BENCH),$(ECO_1_3_ENDS_DIR))
	for sweep in $(ECO_ENDS_SWEEPS); do \
	  $(ECO_1_3_ENDS_DIR)/obj/bench +test=$$sweep +cases=$(ECO_1_3_TREE)/tests/cases +period_ns=$(BENCH_PERIOD_NS) \
	    > $(ECO_1_3_ENDS_DIR)/$$sweep.log 2>&1 & \
	done; wait
	status=0; for sweep in $(ECO_ENDS_SWEEPS); do \
	  grep -E "sweep|^ERROR|^BENCH" $(ECO_1_3_ENDS_DIR)/$$sweep.log | head -8; \
	  grep -q "^BENCH PASS" $(ECO_1_3_ENDS_DIR)/$$sweep.log || { echo "FAILED: $$sweep sweep"; status=1; }; \
	done; exit $$status

# The ABORT swept across a ring reset, on this copy, and on its two damaged ring nodes (the
# damages of bench-abort-reset-test)
ECO_1_3_ABORT_DIR = $(ECO_1_3_DIR)/abort_reset
ECO_1_3_RTL_NAMES = $(notdir $(shell sed -e 's/\#.*//' rtl/files.f))

# Copy of the patched RTL in $(1) with the ring node changed by the sed script $(2)
define eco_1_3_abort_damaged
	rm -rf $(1)
	mkdir -p $(1)/rtl
	cp $(addprefix $(ECO_1_3_TREE)/rtl/,$(ECO_1_3_RTL_NAMES)) $(1)/rtl/
	sed -i $(2) $(1)/rtl/acq_ring_node.sv
	! cmp -s $(ECO_1_3_TREE)/rtl/acq_ring_node.sv $(1)/rtl/acq_ring_node.sv
endef

.PHONY: eco-1-3-bench-abort-reset eco-1-3-bench-abort-reset-test

eco-1-3-bench-abort-reset: $(ECO_1_3_TREE)/applied
	$(call abort_run,$(ECO_1_3_ABORT_DIR)/current,$(addprefix $(ECO_1_3_TREE)/rtl/,$(ECO_1_3_RTL_NAMES)))
	grep -q "^BENCH PASS" $(ECO_1_3_ABORT_DIR)/current/run.log
	! grep -q "ERROR" $(ECO_1_3_ABORT_DIR)/current/run.log

eco-1-3-bench-abort-reset-test: $(ECO_1_3_TREE)/applied
	$(call eco_1_3_abort_damaged,$(ECO_1_3_ABORT_DIR)/outcome,$(ABORT_OUTCOME_SED))
	$(call eco_1_3_abort_damaged,$(ECO_1_3_ABORT_DIR)/lost,$(ABORT_LOST_SED))
	$(call abort_run,$(ECO_1_3_ABORT_DIR)/outcome,$(addprefix $(ECO_1_3_ABORT_DIR)/outcome/rtl/,$(ECO_1_3_RTL_NAMES)))
	$(call abort_run,$(ECO_1_3_ABORT_DIR)/lost,$(addprefix $(ECO_1_3_ABORT_DIR)/lost/rtl/,$(ECO_1_3_RTL_NAMES)))
	grep -q "^BENCH FAIL" $(ECO_1_3_ABORT_DIR)/outcome/run.log
	grep -q "^ERROR.*register 40\|^ERROR.*result registers differ" $(ECO_1_3_ABORT_DIR)/outcome/run.log
	grep -q "^BENCH FAIL" $(ECO_1_3_ABORT_DIR)/lost/run.log
	grep -q "^ERROR.*search ran on\|^ERROR.*no report\|^ERROR.*did not reach" $(ECO_1_3_ABORT_DIR)/lost/run.log
	@echo "the ABORT sweep fails on both damaged ring nodes of the patched copy, as it must"

# Searches started behind a report held on pk_ready across block ends (tb/acq_held_blocks_tb.sv), at
# 12 lanes and at 6, whose cases the model writes. Every step must report the first block to
# complete after its START, in time. The test runs the same sweeps on release 1.2's RTL, which
# drops the block in progress while the report waits, and must see both sweeps fail on it.
ECO_1_3_HELD_DIR = $(ECO_1_3_DIR)/held_blocks
ECO_1_3_HELD_BENCH = $(addprefix $(ECO_1_3_TREE)/tb/,acq_tb_pkg.sv acq_tb_if.sv acq_held_blocks_pkg.sv \
  acq_held_blocks_tb.sv)
ECO_1_3_HELD_SWEEPS = held_first held_restart
ECO_1_3_HELD_LANES = 12 6

# Build from the RTL folder $(1) into $(2) at every width, and run each sweep
define eco_1_3_held_run
	for lanes in $(ECO_1_3_HELD_LANES); do \
	  if [ $$lanes -eq $(LANES) ]; then cases=$(ECO_1_3_TREE)/tests/cases; else \
	    cases=$(2)/cases_$$lanes; \
	    python3 $(ECO_1_3_TREE)/model/make_cases.py --lanes $$lanes --out $$cases --quiet || exit 1; \
	  fi; \
	  $(MAKE) --no-print-directory eco-1-3-held-build ECO_1_3_HELD_RTL=$(1) ECO_1_3_HELD_OUT=$(2)/lanes_$$lanes \
	    ECO_1_3_HELD_WIDTH=$$lanes || exit 1; \
	  for sweep in $(ECO_1_3_HELD_SWEEPS); do \
	    $(2)/lanes_$$lanes/obj/bench +test=$$sweep +cases=$$cases +period_ns=$(BENCH_PERIOD_NS) \
	      +verilator+error+limit+10000 > $(2)/lanes_$$lanes/$$sweep.log 2>&1 & \
	  done; wait; \
	done
endef

.PHONY: eco-1-3-held-build eco-1-3-bench-held eco-1-3-bench-held-test

eco-1-3-held-build:
	$(call eco_1_3_build,acq_held_blocks_tb,$(ECO_1_3_HELD_RTL),$(ECO_1_3_HELD_BENCH),$(ECO_1_3_HELD_OUT),-GLANES=$(ECO_1_3_HELD_WIDTH))

eco-1-3-bench-held: $(ECO_1_3_TREE)/applied
	rm -rf $(ECO_1_3_HELD_DIR)
	$(call eco_1_3_held_run,$(ECO_1_3_TREE)/rtl,$(ECO_1_3_HELD_DIR))
	status=0; for lanes in $(ECO_1_3_HELD_LANES); do for sweep in $(ECO_1_3_HELD_SWEEPS); do \
	  log=$(ECO_1_3_HELD_DIR)/lanes_$$lanes/$$sweep.log; \
	  echo "$$lanes lanes: $$(grep -E 'sweep:' $$log | sed -e 's/^.*\] //')"; grep -E "%Error|^ERROR" $$log | head -3; \
	  grep -q "^BENCH PASS" $$log || { echo "FAILED: $$sweep sweep at $$lanes lanes"; status=1; }; \
	done; done; exit $$status

eco-1-3-bench-held-test: $(ECO_1_3_TREE)/applied $(ECO_TREE)/applied
	rm -rf $(ECO_1_3_HELD_DIR)_release_1_2
	$(call eco_1_3_held_run,$(ECO_TREE)/rtl,$(ECO_1_3_HELD_DIR)_release_1_2)
	for lanes in $(ECO_1_3_HELD_LANES); do for sweep in $(ECO_1_3_HELD_SWEEPS); do \
	  log=$(ECO_1_3_HELD_DIR)_release_1_2/lanes_$$lanes/$$sweep.log; \
	  echo "$$lanes lanes: $$(grep -E 'sweep:' $$log | sed -e 's/^.*\] //')"; \
	  grep -q "^BENCH FAIL" $$log || exit 1; \
	  grep -q "report word 1 names block" $$log || exit 1; \
	done; done
	@echo "the held blocks sweeps fail on release 1.2's RTL, as they must"

# The ring node's result copy against a core reset (tb/acq_copy_reset_tb.sv): the bench stands for
# the core and gives each result bit its own clear time after rst_n falls, swept around the copy
# edge, so that a zero-delay clear cannot hide a torn copy. The test runs it on release 1.2's ring
# node, which keeps a torn copy, and must see it fail on the outcome check.
ECO_1_3_COPY_DIR = $(ECO_1_3_DIR)/copy_reset
ECO_1_3_COPY_RTL = acq_reset_sync.sv acq_reset_flag.sv acq_sync.sv acq_clock_gate.sv acq_ring_node.sv

# Build from the RTL folder $(1) into $(2) and run
define eco_1_3_copy_run
	mkdir -p $(2)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module acq_copy_reset_tb \
	  $(addprefix $(1)/,$(ECO_1_3_COPY_RTL)) tb/sim_clock_gate.sv $(ECO_1_3_TREE)/tb/acq_copy_reset_tb.sv \
	  --Mdir $(2)/obj -o bench -j 3 > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
	timeout 900 $(2)/obj/bench +verilator+error+limit+100000 > $(2)/run.log 2>&1 || true
	grep -E "sweep:|misses|^BENCH" $(2)/run.log | head -8
endef

.PHONY: eco-1-3-bench-copy eco-1-3-bench-copy-test

eco-1-3-bench-copy: $(ECO_1_3_TREE)/applied
	rm -rf $(ECO_1_3_COPY_DIR)
	$(call eco_1_3_copy_run,$(ECO_1_3_TREE)/rtl,$(ECO_1_3_COPY_DIR))
	test $$(grep -c "^BENCH PASS$$" $(ECO_1_3_COPY_DIR)/run.log) -eq 1
	! grep -q "%Error\|^BENCH FAIL" $(ECO_1_3_COPY_DIR)/run.log

eco-1-3-bench-copy-test: $(ECO_1_3_TREE)/applied $(ECO_TREE)/applied
	rm -rf $(ECO_1_3_COPY_DIR)_release_1_2
	$(call eco_1_3_copy_run,$(ECO_TREE)/rtl,$(ECO_1_3_COPY_DIR)_release_1_2)
	grep -q "^BENCH FAIL" $(ECO_1_3_COPY_DIR)_release_1_2/run.log
	grep -q "outcome check at rst_n" $(ECO_1_3_COPY_DIR)_release_1_2/run.log
	@echo "the result copy bench fails on release 1.2's ring node, as it must"
