# Equivalence of the synthesized and the final netlist with the RTL, outside CI for now

# eqcheck refuses paths through the build link and inputs in its own folder
EQCHECK_DIR = $(realpath build)/$(TOP)/eqcheck
EQCHECK_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQCHECK_HINTS ?= $(SYNTH_DIR)/stages
EQCHECK_THREADS ?= 8
EQCHECK_WALL ?= 3600
comma := ,
EQCHECK_LIBS = $(subst ' ','$(comma) ',$(strip $(foreach lib,$(SYNTH_LIBS),'$(lib)')))

# Inputs held during the proof; a netlist with stitched scan chains needs {scan_en: 0}
EQCHECK_HOLD ?=

.PHONY: equiv-synth equiv-final equiv-final-test

equiv-synth: $(EQCHECK_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(SYNTH_LIBS)) -f $(RTL_LIST) \
	    -o $(EQCHECK_DIR)/in/ref.v --findings $(EQCHECK_DIR)/in/ref.findings > $(EQCHECK_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	cp $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/$(TOP).v
	cp -r $(EQCHECK_HINTS) $(EQCHECK_DIR)/in/stages
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBS@|$(EQCHECK_LIBS)|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	    -e "s|@WALL@|$(EQCHECK_WALL)|" tools/eqcheck_job.yaml > $(EQCHECK_DIR)/job.yaml
	sed -n -e 's/^# the job needs //p' $(EQCHECK_HINTS)/hints.lec >> $(EQCHECK_DIR)/job.yaml
	$(if $(EQCHECK_HOLD),echo "constants: $(EQCHECK_HOLD)" >> $(EQCHECK_DIR)/job.yaml)
	cd $(EQCHECK_DIR) && eqcheck --config job.yaml

# Final netlist
EQ_NETLIST ?= build/$(TOP)/6_final.v
EQ_DIR ?= $(realpath build)/$(TOP)/eqcheck_final
EQ_THREADS ?= 3
EQ_WALL ?= 1800

# Gate changed in the bad copy: the first EQ_BAD_CELL on a net named like EQ_BAD_NET becomes an
# EQ_BAD_INTO. A gate deep in a lane gave no trace to a port and left the proof without an answer,
# and a gate on the report's word select, which a port shows only after a whole search, left it
# without an answer too, so the default sits on the ring node's input symbol, which ring_out
# shows within a few ring cycles.
EQ_BAD_CELL ?= sg13g2_nand2_1
EQ_BAD_INTO ?= sg13g2_nor2_1
EQ_BAD_NET ?= u_ring_node.in_symbol

# Layout cells without a function are dropped from the copy, and the scan outputs become inner
# wires, since the reference lacks them
define EQ_COPY
/^ *(sg13g2_fill_|sg13g2_decap_|sg13g2_antennanp)/ { skip = 1 }
skip { if (/;[ \t]*$$/) skip = 0; next }
/^ *scan_out,$$/ { next }
/^ *output .*scan_out;/ { sub(/output/, "wire") }
{ print }
endef
export EQ_COPY

define EQ_SWAP
!done && $$1 == cell { block = $$0; name = $$2; open = !/;[ \t]*$$/; if (open) next }
open { block = block "\n" $$0; open = !/;[ \t]*$$/; if (open) next }
block != "" {
    if (index(block, net)) { sub(cell, into, block); done = 1; print name > "/dev/stderr" }
    print block; block = ""; next
}
{ print }
END { if (!done) exit 1 }
endef
export EQ_SWAP

# Reference, netlist copy, hints and job in the folder $(1)
define eq_final_setup
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(SYNTH_LIBS)) -f $(RTL_LIST) \
	    --remove-port scan_out -o $(1)/in/ref.v --findings $(1)/in/ref.findings > $(1)/ref.log 2>&1 \
	    || { tail -20 $(1)/ref.log; exit 1; }
	awk "$$EQ_COPY" $(EQ_NETLIST) > $(1)/in/$(TOP).v
	! grep -q -E '^ *output .*scan_out|^ *(sg13g2_fill_|sg13g2_decap_|sg13g2_antennanp)' $(1)/in/$(TOP).v
	cp -r $(EQCHECK_HINTS) $(1)/in/stages
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBS@|$(EQCHECK_LIBS)|" -e "s|@THREADS@|$(EQ_THREADS)|" \
	    -e "s|@WALL@|$(EQ_WALL)|" tools/eqcheck_job.yaml > $(1)/job.yaml
	sed -n -e 's/^# the job needs //p' $(EQCHECK_HINTS)/hints.lec >> $(1)/job.yaml
	echo "constants: {scan_en: 0}" >> $(1)/job.yaml
endef

equiv-final: $(EQ_NETLIST)
	$(call eq_final_setup,$(EQ_DIR))
	cd $(EQ_DIR) && /usr/bin/time -f "%e s, %M kB" -o time.txt eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep -h Verdict $(EQ_DIR)/eqcheck.log; cat $(EQ_DIR)/time.txt; exit $$status

# The same proof on a copy with one gate changed, which has to end as not equivalent (exit 1)
equiv-final-test: $(EQ_NETLIST)
	$(call eq_final_setup,$(EQ_DIR)_bad)
	mv $(EQ_DIR)_bad/in/$(TOP).v $(EQ_DIR)_bad/good.v
	awk -v cell=$(EQ_BAD_CELL) -v into=$(EQ_BAD_INTO) -v net=$(EQ_BAD_NET) "$$EQ_SWAP" $(EQ_DIR)_bad/good.v \
	    > $(EQ_DIR)_bad/in/$(TOP).v 2> $(EQ_DIR)_bad/changed.txt
	rm $(EQ_DIR)_bad/good.v
	echo "$(EQ_BAD_CELL) $$(cat $(EQ_DIR)_bad/changed.txt) is now $(EQ_BAD_INTO)"
	cd $(EQ_DIR)_bad && /usr/bin/time -f "%e s, %M kB" -o time.txt eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep -h Verdict $(EQ_DIR)_bad/eqcheck.log; cat $(EQ_DIR)_bad/time.txt; \
	    if [ $$status -ne 1 ]; then echo "expected exit 1 (not equivalent), got $$status"; exit 1; fi
