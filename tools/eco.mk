# Release 1.2 ECO: synthesis of the patched copy with gatesyn, and the layout stages with laypnr on
# release 1.1's final database in ACQ_BUILD. The final stage, the GDS and the hand-off views of the
# ECO then run the release's own rules in ECO_DIR.

ECO_STAMPS = $(ECO_DIR)/stamps

define eco_stamp
$(ECO_STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; sha256sum $(2) > $$$$new; \
	  if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; fi
endef

# Synthesis of the patched RTL, with the released script: the reference of the ECO's equivalence
# The copy's RTL follows from the released RTL and the patches, which the stamp reads
ECO_SYNTH_INPUTS = $(ECO_TREE)/applied $(ECO_PATCHES) rtl/files.f $(RTL_FILES) tools/synth.tcl tools/count_cells.py \
  $(wildcard constraints/*.sdc) kit/dont_use.txt

$(eval $(call eco_stamp,synth,$(ECO_SYNTH_INPUTS)))

$(ECO_SYNTH_DIR)/acq.v: $(ECO_STAMPS)/synth.sha
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	sha256sum $$(sed -e 's/\#.*//' $(ECO_TREE)/rtl/files.f) > $(ECO_SYNTH_DIR)/rtl.sha
	/usr/bin/time -f "%e s, %M kB" -o $(ECO_SYNTH_DIR)/time.txt \
	    gatesyn --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl top=acq lanes=$(LANES) \
	        files=$(ECO_TREE)/rtl/files.f sdc=$(SYNTH_SDC) out=$(ECO_SYNTH_DIR) threads=$(SYNTH_THREADS) \
	        > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { rm -f $@; tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]|PROOF-001" $(ECO_SYNTH_DIR)/synth.log || true
	python3 tools/count_cells.py $@ $(addprefix --lib ,$(SYNTH_LIBS)) --tsv $(ECO_SYNTH_DIR)/units.tsv > $(ECO_SYNTH_DIR)/units.txt
	cat $(ECO_SYNTH_DIR)/units.txt $(ECO_SYNTH_DIR)/time.txt

# Equivalence of the ECO's final netlist with the patched RTL, with the hints of the patched
# copy's synthesis, and the same proof on a copy with one gate changed
eco-equiv:
	$(ECO_CHECK_MAKE) equiv-final EQ_NETLIST=$(ECO_DIR)/6_final.v EQCHECK_HINTS=$(ECO_SYNTH_DIR)/stages \
	  EQ_DIR=$(realpath build)/eco/eqcheck_final

eco-equiv-test:
	$(ECO_CHECK_MAKE) equiv-final-test EQ_NETLIST=$(ECO_DIR)/6_final.v EQCHECK_HINTS=$(ECO_SYNTH_DIR)/stages \
	  EQ_DIR=$(realpath build)/eco/eqcheck_final

# Layout stages, defined only where release 1.1's rules run in their own folder: the ECO's final
# stage runs those rules in ECO_DIR, and takes the ECO's routed database as it stands
ifneq ($(abspath $(ACQ_BUILD)),$(abspath $(ECO_DIR)))
ECO_PNR_ENV = DESIGN_NAME=acq \
  SDC_FILE=$(ACQ_SDC) \
  DONT_USE_FILE=kit/dont_use.txt \
  RTL_LIST=$(ECO_TREE)/rtl/files.f \
  RESULTS_DIR=$(ECO_DIR) \
  REPORTS_DIR=$(ECO_DIR)/reports \
  ECO_NETLIST=$(ECO_NETLIST)

$(eval $(call eco_stamp,update,$(ACQ_BUILD)/6_final.odb $(ECO_NETLIST) $(PNR_COMMON) flow/eco_update.tcl \
  flow/extract.tcl tools/hooks/netlist_update.tcl tools/hooks/eco_route.tcl))
$(eval $(call eco_stamp,repair,$(ECO_DIR)/eco_update.odb $(PNR_COMMON) flow/eco_repair.tcl flow/extract.tcl \
  tools/hooks/eco_setup_repair.tcl tools/hooks/eco_route.tcl))

$(ECO_DIR)/eco_update.odb $(ECO_DIR)/eco_cells.txt $(ECO_DIR)/eco_nets.txt &: $(ECO_STAMPS)/update.sha
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(ECO_PNR_ENV) INPUT_DB=$(ACQ_BUILD)/6_final.odb $(PNR_RUN) -log $(ECO_DIR)/logs/eco_update.log \
	  flow/eco_update.tcl > /dev/null

$(ECO_DIR)/5_3_eco.odb: $(ECO_STAMPS)/repair.sha
	$(ECO_PNR_ENV) INPUT_DB=$(ECO_DIR)/eco_update.odb $(PNR_RUN) -log $(ECO_DIR)/logs/eco_repair.log \
	  flow/eco_repair.tcl > /dev/null
endif
