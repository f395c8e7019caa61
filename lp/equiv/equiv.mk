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

# Mutant proofs against release 1.5's units (lp/equiv/mutants.tsv)
LP_MUTANT_PROOFS_DIR := $(BUILD)/lp/mutant-proofs
LP_MUTANT_PROOFS_FAULT_DIR := $(BUILD)/lp/mutant-proofs-fault

.PHONY: lp-mutant-proofs lp-mutant-proofs-fault

# Prove each mutant equal to its unit, or find the port where it differs
lp-mutant-proofs: $(LP_DESIGN)
	python3 lp/equiv/mutants.py --rtl $(LP_SRC)/rtl --out $(LP_MUTANT_PROOFS_DIR)

# See the proofs fail on mutants that change a port, and on a wrong table row
lp-mutant-proofs-fault: $(LP_DESIGN)
	python3 tests/test_lp_mutant_proofs.py --rtl $(LP_SRC)/rtl --out $(LP_MUTANT_PROOFS_FAULT_DIR)
