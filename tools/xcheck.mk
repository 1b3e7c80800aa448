# Four-state simulation of acq after reset, in poppy with the kit's cell and SRAM models

XCHECK_DIR ?= build/acq/xcheck
KIT_VERILOG := /opt/pdk/ihp-sg13g2/libs.ref
XCHECK_MODELS := $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                 $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
                 $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: xcheck xcheck-test

# Passes only on the summary line; a crash or a missing line fails
xcheck:
	mkdir -p $(XCHECK_DIR)
	{ sed -e 's/\#.*//' $(RTL_LIST); echo tb/acq_xcheck_tb.sv; echo $(XCHECK_MODELS) | tr ' ' '\n'; \
	  echo "-v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
	  echo "-v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v"; echo "+nospecify"; echo "+define+FUNCTIONAL"; } \
	  | grep -v '^ *$$' > $(XCHECK_DIR)/files.f
	poppy sim -f $(XCHECK_DIR)/files.f --top acq_xcheck_tb --seed 1 --threads 4 $(XCHECK_ARGS) > $(XCHECK_DIR)/xcheck.log 2>&1 || true
	grep -E "ERROR|XCHECK" $(XCHECK_DIR)/xcheck.log | head -20
	grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log

# The check must fail when the resets never act
xcheck-test:
	! $(MAKE) --no-print-directory xcheck XCHECK_ARGS=+skip_reset XCHECK_DIR=build/acq/xcheck_bad
	@echo "xcheck fails without reset, as it must"
