# Release 1.3 ECO: synthesis of the patched copy with gatesyn, and the layout stages with laypnr on
# release 1.2's final database in ECO_DIR. The final stage, the GDS and the hand-off views then run
# the release's own rules in ECO_1_3_DIR.

ECO_1_3_STAMPS = $(ECO_1_3_DIR)/stamps

define eco_1_3_stamp
$(ECO_1_3_STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; sha256sum $(2) > $$$$new; \
	  if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; fi
endef

# Synthesis of the patched RTL with the released script, the reference of the ECO's equivalence
ECO_1_3_SYNTH_INPUTS = $(ECO_1_3_TREE)/applied $(ECO_PATCHES) $(ECO_1_3_PATCHES) rtl/files.f $(RTL_FILES) \
  tools/synth.tcl tools/count_cells.py $(wildcard constraints/*.sdc) kit/dont_use.txt

$(eval $(call eco_1_3_stamp,synth,$(ECO_1_3_SYNTH_INPUTS)))

$(ECO_1_3_SYNTH_DIR)/acq.v: $(ECO_1_3_STAMPS)/synth.sha
	rm -rf $(ECO_1_3_SYNTH_DIR)
	mkdir -p $(ECO_1_3_SYNTH_DIR)
	sha256sum $$(sed -e 's/\#.*//' $(ECO_1_3_TREE)/rtl/files.f) > $(ECO_1_3_SYNTH_DIR)/rtl.sha
	/usr/bin/time -f "%e s, %M kB" -o $(ECO_1_3_SYNTH_DIR)/time.txt \
	    gatesyn --run-record $(ECO_1_3_SYNTH_DIR)/run.json tools/synth.tcl top=acq lanes=$(LANES) \
	        files=$(ECO_1_3_TREE)/rtl/files.f sdc=$(SYNTH_SDC) out=$(ECO_1_3_SYNTH_DIR) threads=$(SYNTH_THREADS) \
	        > $(ECO_1_3_SYNTH_DIR)/synth.log 2>&1 \
	    || { rm -f $@; tail -30 $(ECO_1_3_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]|PROOF-001" $(ECO_1_3_SYNTH_DIR)/synth.log || true
	python3 tools/count_cells.py $@ $(addprefix --lib ,$(SYNTH_LIBS)) --tsv $(ECO_1_3_SYNTH_DIR)/units.tsv \
	  > $(ECO_1_3_SYNTH_DIR)/units.txt
	cat $(ECO_1_3_SYNTH_DIR)/units.txt $(ECO_1_3_SYNTH_DIR)/time.txt

# Equivalence of the ECO's final netlist with the patched RTL, with the hints of the patched copy's
# synthesis, and the same proof on a copy with one gate changed
.PHONY: eco-1-3-equiv eco-1-3-equiv-test

eco-1-3-equiv:
	$(ECO_1_3_CHECK_MAKE) equiv-final EQ_NETLIST=$(ECO_1_3_DIR)/6_final.v EQCHECK_HINTS=$(ECO_1_3_SYNTH_DIR)/stages \
	  EQ_DIR=$(realpath build)/eco_1_3/eqcheck_final

eco-1-3-equiv-test:
	$(ECO_1_3_CHECK_MAKE) equiv-final-test EQ_NETLIST=$(ECO_1_3_DIR)/6_final.v EQCHECK_HINTS=$(ECO_1_3_SYNTH_DIR)/stages \
	  EQ_DIR=$(realpath build)/eco_1_3/eqcheck_final

# Layout stages on release 1.2's final database, defined only in the top run of make
ifneq ($(abspath $(ACQ_BUILD)),$(abspath $(ECO_1_3_DIR)))
ECO_1_3_PNR_ENV = DESIGN_NAME=acq \
  SDC_FILE=$(ACQ_SDC) \
  DONT_USE_FILE=kit/dont_use.txt \
  RTL_LIST=$(ECO_1_3_TREE)/rtl/files.f \
  RESULTS_DIR=$(ECO_1_3_DIR) \
  REPORTS_DIR=$(ECO_1_3_DIR)/reports \
  ECO_NETLIST=$(ECO_1_3_NETLIST)

$(eval $(call eco_1_3_stamp,update,$(ECO_DIR)/6_final.odb $(ECO_1_3_NETLIST) $(PNR_COMMON) flow/eco_update.tcl \
  flow/extract.tcl tools/hooks/netlist_update.tcl tools/hooks/eco_route.tcl))
$(eval $(call eco_1_3_stamp,repair,$(ECO_1_3_DIR)/eco_update.odb $(PNR_COMMON) flow/eco_repair.tcl flow/extract.tcl \
  tools/hooks/eco_setup_repair.tcl tools/hooks/eco_route.tcl))

$(ECO_1_3_DIR)/eco_update.odb $(ECO_1_3_DIR)/eco_cells.txt $(ECO_1_3_DIR)/eco_nets.txt &: $(ECO_1_3_STAMPS)/update.sha
	mkdir -p $(ECO_1_3_DIR)/logs $(ECO_1_3_DIR)/reports
	$(ECO_1_3_PNR_ENV) INPUT_DB=$(ECO_DIR)/6_final.odb $(PNR_RUN) -log $(ECO_1_3_DIR)/logs/eco_update.log \
	  flow/eco_update.tcl > /dev/null

$(ECO_1_3_DIR)/5_3_eco.odb: $(ECO_1_3_STAMPS)/repair.sha
	$(ECO_1_3_PNR_ENV) INPUT_DB=$(ECO_1_3_DIR)/eco_update.odb $(PNR_RUN) -log $(ECO_1_3_DIR)/logs/eco_repair.log \
	  flow/eco_repair.tcl > /dev/null
endif
