# Restricted cell list and its audit

PDK_ROOT ?= /opt/pdk
KIT_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
KIT_AUDIT = python3 kit/audit_cells.py --approved kit/approved_cells.txt $(addprefix --macro ,$(KIT_MACROS))

.PHONY: cell-list audit-test

cell-list:
	python3 kit/make_cell_list.py --pdk-root $(PDK_ROOT) --out-dir kit

audit-test:
	PDK_ROOT=$(PDK_ROOT) PYTHON=python3 sh kit/test_audit.sh
