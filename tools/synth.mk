# Synthesis of the flat block with gatesyn, included by the Makefile

TOP ?= acq
LANES ?= 12
SYNTH_DIR ?= build/$(TOP)/synth
SYNTH_SDC ?= constraints/acq_flow.sdc
SYNTH_THREADS ?= 8
RTL_LIST ?= rtl/files.f
RTL_FILES := $(shell sed -e 's/\#.*//' $(RTL_LIST) 2>/dev/null)

KIT_LIBS := /opt/pdk/ihp-sg13g2/libs.ref
SYNTH_LIBS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
              $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth synth-settings

synth: $(SYNTH_DIR)/$(TOP).v

# Rewritten only when LANES changes, so that a new value starts a new synthesis
$(SYNTH_DIR)/lanes.txt: synth-settings
	@mkdir -p $(@D)
	@echo $(LANES) | cmp -s - $@ || echo $(LANES) > $@

# Synthesis runs again when the content of its inputs changes, not their dates
SYNTH_INPUTS = tools/synth.tcl tools/count_cells.py $(RTL_LIST) $(RTL_FILES) \
               $(wildcard constraints/*.sdc) kit/dont_use.txt $(SYNTH_DIR)/lanes.txt

$(SYNTH_DIR)/inputs.sha: $(SYNTH_INPUTS) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(SYNTH_INPUTS) > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages $@
	/usr/bin/time -f "%e s, %M kB" -o $(SYNTH_DIR)/time.txt \
	    gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl top=$(TOP) lanes=$(LANES) files=$(RTL_LIST) \
	        sdc=$(SYNTH_SDC) out=$(SYNTH_DIR) threads=$(SYNTH_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { rm -f $@; tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]|PROOF-001" $(SYNTH_DIR)/synth.log || true
	python3 tools/count_cells.py $@ $(addprefix --lib ,$(SYNTH_LIBS)) --tsv $(SYNTH_DIR)/units.tsv > $(SYNTH_DIR)/units.txt
	cat $(SYNTH_DIR)/units.txt $(SYNTH_DIR)/time.txt

include tools/eqcheck.mk
