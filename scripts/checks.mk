# Own checks of the layout

CHECK_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
OUTLINE_RESULTS = $(abspath $(or $(FLOW_WORK),$(BUILD)/flow))/results/ihp-sg13g2/psch

.PHONY: check-tm2 check-outline outline-defs checks-selftest

# TopMetal2 spacing of wide lines, on a GDS given as GDS=path
check-tm2:
	@test -n "$(GDS)" || { echo "check-tm2: give the layout as GDS=path"; exit 1; }
	$(CHECK_PYTHON) scripts/check_tm2.py $(GDS)

# Placed DEFs of both revisions
outline-defs:
	$(MAKE) placed-def FLOW_VARIANT=base
	$(MAKE) placed-def FLOW_VARIANT=strip

# Utilization and pins of the base and strip revisions
check-outline: outline-defs
	$(CHECK_PYTHON) scripts/check_outline.py --base $(OUTLINE_RESULTS)/base/placed.def \
	  --strip $(OUTLINE_RESULTS)/strip/placed.def

# Each check seen to fail on bad inputs
checks-selftest:
	$(CHECK_PYTHON) tests/test_check_tm2.py
	$(CHECK_PYTHON) tests/test_check_outline.py
	$(CHECK_PYTHON) tests/test_check_spares.py
	$(CHECK_PYTHON) tests/test_handoff.py
	$(CHECK_PYTHON) tests/test_mask_list.py
	$(CHECK_PYTHON) tests/test_scan_flush.py
	$(CHECK_PYTHON) tests/test_check_gate_tree.py
	$(CHECK_PYTHON) tests/test_check_sram_clearance.py
	$(CHECK_PYTHON) tests/test_crossing_demand.py
	python3 tests/test_power_table.py
