# Equivalence of the synthesized netlist with the RTL, outside CI for now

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

.PHONY: eqcheck-synth

eqcheck-synth: $(EQCHECK_NETLIST)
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
