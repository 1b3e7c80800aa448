# Own checks of the targets that the sign-off command does not measure, on the final layout by default

OWN_DEF ?= $(ACQ_BUILD)/6_final.def
OWN_NETLIST ?= $(ACQ_BUILD)/6_final.v
OWN_GDS ?= $(ACQ_BUILD)/6_final.gds
OWN_SDC ?= constraints/acq_func.sdc
OWN_PYTHON ?= $(or $(KLAYOUT_PYTHON),python3)
OWN_REPORTS = $(ACQ_BUILD)/reports/own_checks
OWN_OPENROAD = $(or $(OPENROAD),openroad) -exit -no_init -no_splash -threads 3

# Limits that move with the stage. Utilization is only reported until RTL freeze, when the plan's
# 62% joins the targets.
UTILIZATION_MAX ?= 100
CLOCK_SKEW_MAX ?= 0.35
# Parasitics from the sign-off run on the same layout, where there is one; otherwise the clock
# report estimates the wires and says so
SIGNOFF_OUT ?= build/signoff/acq
SPEF_SLOW ?= $(wildcard $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef)
SPEF_FAST ?= $(wildcard $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef)

# The layout's own views, as flow/views.tcl picks them
OWN_VIEW = $(shell echo 'source flow/views.tcl; puts [$(1)]' | tclsh)
OWN_LEFS = $(addprefix --lef ,$(call OWN_VIEW,concat $$tech_lef $$cell_lefs))
OWN_MACRO_GDS = $(foreach macro,$(KIT_MACROS),--macro-gds $(macro)=$(call OWN_VIEW,kit_view gds sg13g2_sram $(macro).gds))

OWN_CHECK_NAMES = cell_audit_netlist cell_audit_gds hold_area hold_sram_area utilization outline_aspect \
  pin_sides layers_topmetal2 layers_supply clock_skew_clk clock_skew_smp_clk clock_skew_ring_clk \
  bank_early_slow bank_early_fast

.PHONY: own-checks own-checks-test check-cells check-hold check-utilization check-outline check-layers \
  check-clocks

check-cells:
	mkdir -p $(OWN_REPORTS)
	status=0; \
	$(KIT_AUDIT) --check cell_audit_netlist --verilog $(OWN_NETLIST) > $(OWN_REPORTS)/cells_netlist.log 2>&1 || status=1; \
	$(KIT_AUDIT) $(OWN_MACRO_GDS) --check cell_audit_gds --gds $(OWN_GDS) > $(OWN_REPORTS)/cells_gds.log 2>&1 || status=1; \
	tail -q -n 2 $(OWN_REPORTS)/cells_netlist.log $(OWN_REPORTS)/cells_gds.log; \
	exit $$status

check-hold:
	$(OWN_PYTHON) checks/hold_cells.py --def $(OWN_DEF) $(OWN_LEFS)

check-utilization:
	$(OWN_PYTHON) checks/utilization.py --def $(OWN_DEF) $(OWN_LEFS) --limit $(UTILIZATION_MAX)

# Pin sides come from the floorplan check run on the same DEF
check-outline:
	mkdir -p $(OWN_REPORTS)
	DEF=$(OWN_DEF) NETLIST=$(ACQ_NETLIST) RTL_LIST=$(ACQ_RTL_LIST) \
	  $(OWN_OPENROAD) flow/check_floorplan.tcl > $(OWN_REPORTS)/floorplan.log 2>&1 || true
	$(OWN_PYTHON) checks/outline.py --def $(OWN_DEF) $(OWN_LEFS) --floorplan-log $(OWN_REPORTS)/floorplan.log

check-layers:
	$(OWN_PYTHON) checks/layers.py --gds $(OWN_GDS) --def $(OWN_DEF) $(OWN_LEFS)

check-clocks:
	mkdir -p $(OWN_REPORTS)
	DEF=$(OWN_DEF) SDC=$(OWN_SDC) SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) \
	  $(OWN_OPENROAD) checks/clock_report.tcl > $(OWN_REPORTS)/clocks.log 2>&1; \
	  status=$$?; grep -v -E '^\[(INFO|WARNING) (ODB|STA)-' $(OWN_REPORTS)/clocks.log; exit $$status

# Every check runs, side by side, and the summary fails if one crashed, printed no result or
# printed FAIL. A FAIL whose name is a key of signoff/pending is an open item of the project's own,
# listed there with its figure, and is reported without failing the summary.
own-checks:
	mkdir -p $(OWN_REPORTS)
	@status=0; \
	rm -f $(OWN_REPORTS)/*.failed; \
	for check in cells hold utilization outline layers clocks; do \
	  ( $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check > $(OWN_REPORTS)/$$check.txt 2>&1 \
	    || touch $(OWN_REPORTS)/$$check.failed ) & \
	done; \
	wait; \
	for check in cells hold utilization outline layers clocks; do \
	  if [ -e $(OWN_REPORTS)/$$check.failed ] && ! grep -q '^CHECK [^ ]* FAIL ' $(OWN_REPORTS)/$$check.txt; then \
	    echo "check-$$check failed without a FAIL line"; status=1; \
	  fi; \
	done; \
	cat $(addprefix $(OWN_REPORTS)/,cells.txt hold.txt utilization.txt outline.txt layers.txt clocks.txt) \
	  | grep '^CHECK ' > $(ACQ_BUILD)/reports/own_checks.txt; \
	for name in $(OWN_CHECK_NAMES); do \
	  grep -q "^CHECK $$name " $(ACQ_BUILD)/reports/own_checks.txt \
	    || { echo "CHECK $$name FAIL missing -" >> $(ACQ_BUILD)/reports/own_checks.txt; status=1; }; \
	done; \
	cat $(ACQ_BUILD)/reports/own_checks.txt; \
	for name in $$(grep '^CHECK [^ ]* FAIL ' $(ACQ_BUILD)/reports/own_checks.txt | cut -d' ' -f2); do \
	  if [ -f signoff/pending ] && grep -q "^$$name[[:space:]]" signoff/pending; then \
	    echo "open: $$name is listed in signoff/pending"; \
	  else \
	    status=1; \
	  fi; \
	done; \
	exit $$status

own-checks-test:
	OPENROAD="$(OWN_OPENROAD)" PYTHON=$(OWN_PYTHON) sh checks/test_checks.sh

# Hand-off views against the final layout, the port budgets and the cell list. It needs make handoff
# on the same layout, so it stays out of own-checks, which CI runs before any hand-off.
VIEWS_DIR ?= $(ACQ_BUILD)/handoff

.PHONY: check-views
check-views:
	$(OWN_PYTHON) checks/views.py --handoff $(VIEWS_DIR) --def $(OWN_DEF) $(OWN_LEFS) \
	  $(addprefix --liberty ,$(call OWN_VIEW,dict get $$liberty slow)) $(addprefix --macro ,$(KIT_MACROS))
