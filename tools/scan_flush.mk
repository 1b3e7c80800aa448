# Scan shift through every chain of a gate-level acq netlist, in poppy with the kit's cell and SRAM models

PDK_ROOT ?= /opt/pdk
SCAN_FLUSH_NETLIST ?= build/acq/6_final.v
SCAN_FLUSH_CHAINS ?= build/acq/scan_chains.txt
SCAN_FLUSH_DIR ?= build/acq/scan_flush
SCAN_FLUSH_SEED ?= 1
SCAN_FLUSH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_FLUSH_MODELS := $(SCAN_FLUSH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                     $(SCAN_FLUSH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
                     $(SCAN_FLUSH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-flush scan-flush-test

# Passes only on the summary line, so a crash or a missing line fails
scan-flush:
	test -f $(SCAN_FLUSH_NETLIST) || { echo "no netlist $(SCAN_FLUSH_NETLIST)"; exit 1; }
	mkdir -p $(SCAN_FLUSH_DIR)
	python3 tb/scan_chains.py $(SCAN_FLUSH_CHAINS) --netlist $(SCAN_FLUSH_NETLIST) -o $(SCAN_FLUSH_DIR)/scan_chains.svh
	{ echo $(SCAN_FLUSH_NETLIST); echo tb/scan_flush_tb.sv; echo $(SCAN_FLUSH_MODELS) | tr ' ' '\n'; \
	  echo "-v $(SCAN_FLUSH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
	  echo "-v $(SCAN_FLUSH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
	  echo "+nospecify"; echo "+define+FUNCTIONAL"; echo "+incdir+$(SCAN_FLUSH_DIR)"; } > $(SCAN_FLUSH_DIR)/files.f
	/usr/bin/time -f "scan flush run: %e s wall, %M kB peak" -o $(SCAN_FLUSH_DIR)/time.txt \
	  poppy sim -f $(SCAN_FLUSH_DIR)/files.f --top scan_flush_tb --timescale 1ns/1ps --seed $(SCAN_FLUSH_SEED) \
	  --threads 3 --build-threads 3 > $(SCAN_FLUSH_DIR)/scan_flush.log 2>&1 || true
	cat $(SCAN_FLUSH_DIR)/time.txt
	grep -E "ERROR|SCANFLUSH|follows" $(SCAN_FLUSH_DIR)/scan_flush.log | head -60
	grep -q "^SCANFLUSH PASS" $(SCAN_FLUSH_DIR)/scan_flush.log

# The bad netlist is a copy in which register 1000 of chain 3, counted from 0 at scan_in, is left out of
# its chain, because the next register takes its scan data. The check must then fail on that chain
# alone, one cycle short of the listed length.
SCAN_FLUSH_BAD_DIR ?= build/acq/scan_flush_bad
SCAN_FLUSH_BAD_CHAIN ?= 3
SCAN_FLUSH_BAD_POSITION ?= 1000

scan-flush-test:
	test -f $(SCAN_FLUSH_NETLIST) || { echo "no netlist $(SCAN_FLUSH_NETLIST)"; exit 1; }
	mkdir -p $(SCAN_FLUSH_BAD_DIR)
	skipped=$$(awk -v chain=$(SCAN_FLUSH_BAD_CHAIN) '$$1 == chain && n++ == $(SCAN_FLUSH_BAD_POSITION) {print $$2}' \
	  $(SCAN_FLUSH_CHAINS) | tr -d '\\'); \
	successor=$$(awk -v chain=$(SCAN_FLUSH_BAD_CHAIN) '$$1 == chain && n++ == $(SCAN_FLUSH_BAD_POSITION) + 1 {print $$2}' \
	  $(SCAN_FLUSH_CHAINS) | tr -d '\\'); \
	test -n "$$skipped" && test -n "$$successor" || { echo "chain $(SCAN_FLUSH_BAD_CHAIN) is too short"; exit 1; }; \
	echo "leaving $$skipped out of chain $(SCAN_FLUSH_BAD_CHAIN), before $$successor"; \
	awk -v skipped="$$skipped" -v successor="$$successor" ' \
	  /^ *sg13g2_/ { name = $$2; sub(/^\\/, "", name) } \
	  FNR == NR { if (name == skipped && match($$0, /\.SCD\([^)]*\)/)) scan_data = substr($$0, RSTART, RLENGTH); next } \
	  name == successor && scan_data != "" && match($$0, /\.SCD\([^)]*\)/) { \
	    $$0 = substr($$0, 1, RSTART - 1) scan_data substr($$0, RSTART + RLENGTH); changed++ } \
	  { print } \
	  END { if (changed != 1) { print "no scan input changed" > "/dev/stderr"; exit 1 } }' \
	  $(SCAN_FLUSH_NETLIST) $(SCAN_FLUSH_NETLIST) > $(SCAN_FLUSH_BAD_DIR)/bad.v
	diff $(SCAN_FLUSH_NETLIST) $(SCAN_FLUSH_BAD_DIR)/bad.v || true
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-flush SCAN_FLUSH_NETLIST=$(SCAN_FLUSH_BAD_DIR)/bad.v SCAN_FLUSH_DIR=$(SCAN_FLUSH_BAD_DIR)
	length=$$(awk '$$1 == $(SCAN_FLUSH_BAD_CHAIN)' $(SCAN_FLUSH_CHAINS) | wc -l); \
	grep -q "^SCANFLUSH FAIL .*failing=$(SCAN_FLUSH_BAD_CHAIN)$$" $(SCAN_FLUSH_BAD_DIR)/scan_flush.log && \
	grep -q "chain $(SCAN_FLUSH_BAD_CHAIN): scan_out follows scan_in $$((length - 1)) cycles later" $(SCAN_FLUSH_BAD_DIR)/scan_flush.log
	@echo "scan flush fails on chain $(SCAN_FLUSH_BAD_CHAIN) with one register left out, as it must"
