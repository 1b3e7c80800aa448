# Place and route of acq with laypnr, one run a stage.
# Each stage reads the previous stage's database and writes its own, with a DEF copy for the open tools.

LAYPNR ?= laypnr
PNR_THREADS := 8

ACQ_BUILD ?= build/acq
ACQ_NETLIST ?= $(ACQ_BUILD)/synth/acq.v
ACQ_SDC ?= constraints/acq_flow.sdc
ACQ_RTL_LIST ?= rtl/files.f

PNR_ENV = DESIGN_NAME=acq \
  NETLIST=$(ACQ_NETLIST) \
  SDC_FILE=$(ACQ_SDC) \
  DONT_USE_FILE=kit/dont_use.txt \
  RTL_LIST=$(ACQ_RTL_LIST) \
  RESULTS_DIR=$(ACQ_BUILD) \
  REPORTS_DIR=$(ACQ_BUILD)/reports

PNR_RUN = $(LAYPNR) -threads $(PNR_THREADS) -exit -no_init

$(ACQ_BUILD)/2_floorplan.odb $(ACQ_BUILD)/2_floorplan.def &: $(ACQ_NETLIST) $(ACQ_SDC) $(wildcard $(dir $(ACQ_SDC))*.sdc) kit/dont_use.txt \
    flow/views.tcl flow/setup.tcl flow/floorplan.tcl flow/scan_replace.tcl flow/pdn.tcl
	mkdir -p $(ACQ_BUILD)/logs $(ACQ_BUILD)/reports
	$(PNR_ENV) $(PNR_RUN) -log $(ACQ_BUILD)/logs/2_floorplan.log flow/floorplan.tcl > /dev/null

$(ACQ_BUILD)/3_place.odb $(ACQ_BUILD)/3_place.def $(ACQ_BUILD)/scan_chains.txt &: $(ACQ_BUILD)/2_floorplan.odb \
    $(ACQ_RTL_LIST) flow/place.tcl flow/scan_stitch.tcl
	$(PNR_ENV) INPUT_DB=$< $(PNR_RUN) -log $(ACQ_BUILD)/logs/3_place.log flow/place.tcl > /dev/null
