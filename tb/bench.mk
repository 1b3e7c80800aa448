# Bench runs outside the sign-off, and the proofs of the mutants that no port shows

PDK_ROOT ?= /opt/pdk
BENCH_DIR ?= build/bench
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := $(BENCH_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(BENCH_SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
                $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                tb/sim_clock_gate.sv
BENCH_SOURCES := $(shell sed -e 's/\#.*//' rtl/files.f) \
                 tb/acq_tb_pkg.sv tb/acq_tb_if.sv tb/acq_tb.sv tb/acq_gate_checks.sv tb/acq_sums_check.sv
BENCH_PERIOD_NS ?= 7.692

.PHONY: bench-saturation bench-saturation-test

# The sign-off runs the bench in Verilator, so the long runs do too
$(BENCH_DIR)/obj/bench: $(BENCH_SOURCES) tb/sim_clock_gate.sv
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module acq_tb -Itb -Irtl $(BENCH_MODELS) $(BENCH_SOURCES) \
	  --Mdir $(BENCH_DIR)/obj -o bench -j 4 > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# Saturation of the noncoherent sum, about 15 minutes. Passes on BENCH PASS with no error and with
# all 512 final sums of every lane checked.
bench-saturation: $(BENCH_DIR)/obj/bench
	/usr/bin/time -f "saturation run: %e s wall" -o $(BENCH_DIR)/saturation_time.txt \
	  $< +test=saturation +period_ns=$(BENCH_PERIOD_NS) +sums=tests/cases/saturation/sums.hex \
	  > $(BENCH_DIR)/saturation.log 2>&1 || true
	cat $(BENCH_DIR)/saturation_time.txt
	grep -E "^ERROR|^BENCH|^SUMS|finished" $(BENCH_DIR)/saturation.log | head -30
	grep -q "^BENCH PASS" $(BENCH_DIR)/saturation.log
	! grep -q "ERROR" $(BENCH_DIR)/saturation.log
	test $$(grep -c "^SUMS lane [0-9]*: 512 checked, 0 wrong" $(BENCH_DIR)/saturation.log) -eq $(LANES)

# The same run on a copy of the case that expects SAT clear and one other sum in lane 3. It must
# fail on the header, on RES_STATUS and on that sum, and takes another 15 minutes.
BENCH_BAD_CASES ?= $(BENCH_DIR)/bad_cases

bench-saturation-test: $(BENCH_DIR)/obj/bench
	rm -rf $(BENCH_BAD_CASES)
	mkdir -p $(BENCH_BAD_CASES)
	cp -r tests/cases/saturation $(BENCH_BAD_CASES)/
	sed -i '11s/^00000001$$/00000000/' $(BENCH_BAD_CASES)/saturation/params.hex
	sed -i '2s/^c/8/' $(BENCH_BAD_CASES)/saturation/report.hex
	sed -i '2s/^0009$$/0001/' $(BENCH_BAD_CASES)/saturation/ring.hex
	sed -i '1538s/^ffffff$$/fffffe/' $(BENCH_BAD_CASES)/saturation/sums.hex
	$< +test=saturation +period_ns=$(BENCH_PERIOD_NS) +cases=$(BENCH_BAD_CASES) \
	  +sums=$(BENCH_BAD_CASES)/saturation/sums.hex > $(BENCH_DIR)/saturation_bad.log 2>&1 || true
	grep -E "^ERROR|^BENCH|^SUMS lane 3" $(BENCH_DIR)/saturation_bad.log | head -12
	grep -q "^BENCH FAIL" $(BENCH_DIR)/saturation_bad.log
	grep -q "report words differ" $(BENCH_DIR)/saturation_bad.log
	grep -q "result registers differ" $(BENCH_DIR)/saturation_bad.log
	grep -q "^SUMS lane 3: 512 checked, 1 wrong" $(BENCH_DIR)/saturation_bad.log
	@echo "the saturation run fails on the damaged case, as it must"

# Proofs that six survivors of the mutation check change nothing at the ports: lane 11's sample
# counter without its reset, the front end's dump flag loaded on every cycle, lane 11's PHASE write
# select inverted, lane 2's pipeline not cleared by a go or a stop, lane 2's take ignoring a
# restart, and column 0's configuration valid stage without its reset. Each survivor is the RTL with
# its patch from tb/proofs applied. The pipeline survivor takes five tasks, two on the ring node and
# three on the core. The take survivor's copy is renamed acq_lane_take, so that its check binds to
# it alone, and the valid stage's copy acq_pipe_kept. Tasks valid and restart compare whole lanes
# of the design (acq_lane_miter, a copy made before any damage) with the survivor's. Passes only
# when every task proves its property.
PROOF_DIR ?= build/proofs
PROOF_RTL := acq_reset_sync acq_reset_flag acq_sync acq_pipe acq_gated_pipe acq_clock_gate acq_bank_sram acq_ring_node \
             acq_cfg acq_seq acq_lane acq_smp_front
PROOF_CHECKS := cell_stubs lane_count_check lane_dump_check front_dump_check phase_select_top \
                ring_start_check late_sums_top late_sums_lane_check lane_take_check config_valid_top \
                lane_restart_top
# Longest first, so that the others run beside it. Alone, late takes 4 to 10 minutes, and more than
# 20 beside the layout and the mutation check in CI, and one CI run passed 34, so each task may
# take 90.
PROOF_TASKS := late empty phase valid restart contract count front lane ring kind take
PROOF_JOBS ?= 2
PROOF_TIMEOUT ?= 5400

.PHONY: mutant-proofs mutant-proofs-test

# Sources without the concurrent assertions, which the proof front end does not read, and the survivors
define proof_sources
	rm -rf $(1)
	mkdir -p $(1)/src
	for name in $(PROOF_RTL); do sed '/^ *assert property/d' rtl/$$name.sv > $(1)/src/$$name.sv; done
	patch -s -o - $(1)/src/acq_lane.sv tb/proofs/lane_count_reset.patch > $(1)/src/acq_lane_count.sv
	patch -s -o - $(1)/src/acq_smp_front.sv tb/proofs/front_dump_load.patch > $(1)/src/acq_smp_front_dump.sv
	patch -s -o - $(1)/src/acq_lane.sv tb/proofs/lane_stage_clear.patch > $(1)/src/acq_lane_stage.sv
	patch -s -o - $(1)/src/acq_lane.sv tb/proofs/lane_take_restart.patch \
	  | sed 's/^module acq_lane #(/module acq_lane_take #(/' > $(1)/src/acq_lane_take.sv
	patch -s -o - $(1)/src/acq_pipe.sv tb/proofs/config_valid_reset.patch \
	  | sed 's/^module acq_pipe #(/module acq_pipe_kept #(/' > $(1)/src/acq_pipe_kept.sv
	cp $(1)/src/acq_cfg.sv $(1)/src/acq_cfg_late.sv
	cp $(1)/src/acq_lane.sv $(1)/src/acq_lane_miter.sv
	for name in $(PROOF_CHECKS); do cp tb/proofs/$$name.sv $(1)/src/; done
	cp tb/proofs/proof_clock.v $(1)/src/
	cp tb/proofs/mutants.sby $(1)/
endef

mutant-proofs:
	$(call proof_sources,$(PROOF_DIR))
	cd $(PROOF_DIR) && printf '%s\n' $(PROOF_TASKS) \
	  | xargs -P $(PROOF_JOBS) -I TASK sh -c 'timeout $(PROOF_TIMEOUT) sby -f mutants.sby TASK > TASK.log 2>&1; true'
	cd $(PROOF_DIR) && for task in $(PROOF_TASKS); do grep -E "summary: engine|DONE" $$task.log; done
	for task in $(PROOF_TASKS); do grep -q "DONE (PASS, rc=0)" $(PROOF_DIR)/$$task.log || { echo "FAILED: proof $$task"; exit 1; }; done

# Each property must fail on a damaged copy: a counter never reloaded, a dump flag from the wrong
# bit, a lane that takes a block without its first sample, the PHASE select inverted in lane 10,
# whose own word is not the last of the copy, a ring node that takes START while ACTIVE and changes
# cmd_kind while it waits for the acknowledge to fall, a loader that starts on any command, a lane
# that ignores a stop, a lane whose restart leaves next_valid set (tasks take and restart), and a
# configuration data stage that keeps its data through a core reset (task valid)
PROOF_BAD_DIR ?= build/proofs_bad

mutant-proofs-test:
	$(call proof_sources,$(PROOF_BAD_DIR))
	sed -i "s/    sample_count <= state == STATE_ARMED ? 6'd1 : sample_count + 6'd1;/    sample_count <= sample_count + 6'd1;/" $(PROOF_BAD_DIR)/src/acq_lane_count.sv
	sed -i 's/            blk_dump <= blk_flags_in\[1\];/            blk_dump <= blk_flags_in[0];/' $(PROOF_BAD_DIR)/src/acq_smp_front_dump.sv
	sed -i 's/(state == STATE_ARMED && st_first)/(state == STATE_ARMED)/' $(PROOF_BAD_DIR)/src/acq_lane.sv
	sed -i 's/parameter int LANE = 11/parameter int LANE = 10/' $(PROOF_BAD_DIR)/src/phase_select_top.sv
	sed -i 's/refused = active | core_reset | smp_rst_flag/refused = core_reset | smp_rst_flag/' $(PROOF_BAD_DIR)/src/acq_ring_node.sv
	sed -i 's/^\( *\)always_ff @(posedge ring_clk) begin$$/&\n\1    if (command_state == COMMAND_RELEASE) begin\n\1        cmd_kind <= KIND_CODE;\n\1    end/' $(PROOF_BAD_DIR)/src/acq_ring_node.sv
	sed -i 's/start_request <= (kind == KIND_START) \& ~core_active;/start_request <= ~core_active;/' $(PROOF_BAD_DIR)/src/acq_cfg_late.sv
	sed -i 's/^    end else if (stop) begin$$/    end else if (1'"'"'b0) begin/' $(PROOF_BAD_DIR)/src/acq_lane_stage.sv
	sed -i 's/^    end else if (go || restart) begin$$/    end else if (go) begin/' $(PROOF_BAD_DIR)/src/acq_lane_take.sv
	sed -i 's/^  assign config_reset_n = core_rst_n;$$/  assign config_reset_n = 1'"'"'b1;/' $(PROOF_BAD_DIR)/src/config_valid_top.sv
	cd $(PROOF_BAD_DIR) && printf '%s\n' $(PROOF_TASKS) \
	  | xargs -P $(PROOF_JOBS) -I TASK sh -c 'timeout $(PROOF_TIMEOUT) sby -f mutants.sby TASK > TASK.log 2>&1; true'
	cd $(PROOF_BAD_DIR) && for task in $(PROOF_TASKS); do grep -E "summary: engine|failed assertion|DONE" $$task.log; done
	for task in $(PROOF_TASKS); do grep -q "DONE (FAIL, rc=2)" $(PROOF_BAD_DIR)/$$task.log || { echo "FAILED: proof $$task did not fail"; exit 1; }; done
	@echo "every proof fails on its damaged copy, as it must"

# Clock gate checks on one short run. gate-checks takes the current RTL and passes on BENCH PASS
# with no failed assertion. gate-checks-test takes the RTL of release 1.0.1, which clocks the adder
# tree and E2 to E4 on every cycle (commit 41621f1, by its full hash, since a clone may lack the
# tag), and passes only if the checks of those groups fail there.
GATE_DIR ?= build/gate_checks
GATE_RELEASE ?= 41621f1251d7f56747685dcc8d6fa99aa5d0f8eb
GATE_RUN ?= +test=workload
GATE_JOBS ?= 3
GATE_BENCH := tb/acq_tb_pkg.sv tb/acq_tb_if.sv tb/acq_tb.sv tb/acq_gate_checks.sv
GATE_RELEASE_LABELS := gate_tree_first gate_tree_second gate_tree_negative gate_correlation gate_correlation_held \
                       gate_coherent_e3 gate_magnitude_e4

.PHONY: gate-checks gate-checks-test

# Build in $(1) from the RTL list $(2), with the defines $(3), and run, keeping the first failure
# of each assertion. The error limit lets the run go on past the first failure, so that every
# check that fails is listed.
define gate_run
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $(3) \
	  --top-module acq_tb -Itb $(BENCH_MODELS) $(2) $(GATE_BENCH) \
	  --Mdir $(1)/obj -o bench -j $(GATE_JOBS) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
	$(1)/obj/bench $(GATE_RUN) +period_ns=$(BENCH_PERIOD_NS) +verilator+error+limit+1000000000 2>&1 \
	  | awk '/Assertion failed in/ { match($$0, /Assertion failed in [^:]*/); name = substr($$0, RSTART + 20, RLENGTH - 20); if (count[name]++) next } { print }' \
	  > $(1)/run.log || true
	grep -o "Assertion failed in [^:]*" $(1)/run.log | sed 's/.*\.//' | sort | uniq -c \
	  | awk '{ print "fired: " $$2 " (" $$1 " instances)" }' | tee $(1)/fired.txt
	grep -E "^ERROR|^BENCH" $(1)/run.log | head -10
endef

gate-checks:
	$(call gate_run,$(GATE_DIR)/current,$(shell sed -e 's/\#.*//' rtl/files.f))
	grep -q "^BENCH PASS" $(GATE_DIR)/current/run.log
	! grep -q "Assertion failed" $(GATE_DIR)/current/run.log

gate-checks-test:
	rm -rf $(GATE_DIR)/release
	mkdir -p $(GATE_DIR)/release/rtl
	git show $(GATE_RELEASE):rtl/files.f > $(GATE_DIR)/release/files.f
	sed -e 's/\#.*//' $(GATE_DIR)/release/files.f | grep -v '^ *$$' > $(GATE_DIR)/release/files.txt
	for file in $$(cat $(GATE_DIR)/release/files.txt); do \
	  git show $(GATE_RELEASE):$$file > $(GATE_DIR)/release/rtl/$$(basename $$file) || exit 1; \
	done
	$(call gate_run,$(GATE_DIR)/release,$$(sed 's|^rtl/|$(GATE_DIR)/release/rtl/|' $(GATE_DIR)/release/files.txt),-DACQ_SORTER_LIST_ARRAY)
	for label in $(GATE_RELEASE_LABELS); do \
	  grep -q " $$label " $(GATE_DIR)/release/fired.txt || { echo "FAILED: $$label did not fire"; exit 1; }; \
	done
	@echo "the gate checks fail on release $(GATE_RELEASE), as they must"

# ABORT swept across a ring reset, in a bench of its own (tb/acq_abort_reset_tb.sv). It stays out of
# the sign-off's extra benches, whose runs the mutation check repeats for every mutant, and CI and
# make signoff run it here. bench-abort-reset passes on BENCH PASS with no error.
# bench-abort-reset-test runs it on two damaged copies of the ring node, one that records the core's
# last outcome after its own reset, so that a caught ABORT reads ABORTED where it must read NONE,
# and one that answers ABORT as sent but never sends it. It passes only if both runs fail.
ABORT_DIR ?= build/abort_reset
ABORT_BENCH := tb/acq_tb_pkg.sv tb/acq_abort_reset_pkg.sv tb/acq_tb_if.sv tb/acq_abort_reset_tb.sv
ABORT_JOBS ?= 2
ABORT_RTL := $(shell sed -e 's/\#.*//' rtl/files.f)

.PHONY: bench-abort-reset bench-abort-reset-test

# Build in $(1) from the RTL list $(2) and run
define abort_run
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module acq_abort_reset_tb -Itb $(BENCH_MODELS) $(2) $(ABORT_BENCH) \
	  --Mdir $(1)/obj -o bench -j $(ABORT_JOBS) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
	/usr/bin/time -f "$(notdir $(1)) run: %e s wall" -o $(1)/time.txt \
	  $(1)/obj/bench +test=abort_reset +period_ns=$(BENCH_PERIOD_NS) > $(1)/run.log 2>&1 || true
	cat $(1)/time.txt
	grep -E "^ERROR|^BENCH|ABORT sweep|finished" $(1)/run.log | head -16
endef

# Copy of the RTL in $(1) with the ring node changed by the sed script $(2)
define abort_damaged_rtl
	rm -rf $(1)
	mkdir -p $(1)/rtl
	cp $(ABORT_RTL) $(1)/rtl/
	sed -i $(2) $(1)/rtl/acq_ring_node.sv
	! cmp -s rtl/acq_ring_node.sv $(1)/rtl/acq_ring_node.sv
endef

bench-abort-reset:
	$(call abort_run,$(ABORT_DIR)/current,$(ABORT_RTL))
	grep -q "^BENCH PASS" $(ABORT_DIR)/current/run.log
	! grep -q "ERROR" $(ABORT_DIR)/current/run.log

# The first changes the reset value of the node's active flag, the second drops send_abort from the
# requester
ABORT_OUTCOME_SED := '/if (!ring_rst_n) begin/{n;s/active <= 1.b0;/active <= 1'"'"'b1;/}'
ABORT_LOST_SED := 's/if (send_code | send_start | send_abort) begin/if (send_code | send_start) begin/'

bench-abort-reset-test:
	$(call abort_damaged_rtl,$(ABORT_DIR)/outcome,$(ABORT_OUTCOME_SED))
	$(call abort_damaged_rtl,$(ABORT_DIR)/lost,$(ABORT_LOST_SED))
	$(call abort_run,$(ABORT_DIR)/outcome,$(patsubst rtl/%,$(ABORT_DIR)/outcome/rtl/%,$(ABORT_RTL)))
	$(call abort_run,$(ABORT_DIR)/lost,$(patsubst rtl/%,$(ABORT_DIR)/lost/rtl/%,$(ABORT_RTL)))
	grep -q "^BENCH FAIL" $(ABORT_DIR)/outcome/run.log
	grep -q "^ERROR.*register 40\|^ERROR.*result registers differ" $(ABORT_DIR)/outcome/run.log
	grep -q "^BENCH FAIL" $(ABORT_DIR)/lost/run.log
	grep -q "^ERROR.*search ran on\|^ERROR.*no report\|^ERROR.*did not reach" $(ABORT_DIR)/lost/run.log
	@echo "the ABORT sweep fails on both damaged ring nodes, as it must"
