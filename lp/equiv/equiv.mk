# Sequential equivalence of the clock-gated units against release 1.1

LP_EQUIV_DIR := $(BUILD)/lp/equiv
LP_EQUIV_FAULT_DIR := $(BUILD)/lp/equiv-fault

.PHONY: lp-equiv lp-equiv-fault

# Prove every unit of lp/rtl equal to its release 1.1 module
lp-equiv:
	test -f $(ECO_SRC)/rtl/psch.sv || $(MAKE) eco-source
	python3 lp/equiv/run.py --golden $(ECO_SRC)/rtl --candidate lp/rtl --out $(LP_EQUIV_DIR)

# See the check fail on a clock-gate enable cut short by one cycle
lp-equiv-fault:
	test -f $(ECO_SRC)/rtl/psch.sv || $(MAKE) eco-source
	python3 tests/test_lp_equiv_fault.py --golden $(ECO_SRC)/rtl --out $(LP_EQUIV_FAULT_DIR)
