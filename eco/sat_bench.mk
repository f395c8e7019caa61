# STATUS.SAT testbench runs and cases

SAT_BENCH_RUN := +test=regmap
SAT_BENCH_THEN := +then=sat

.PHONY: sat-cases sat-cases-check

# Write the SAT cases, and the clamped bin writes of the locked cases that can clamp
sat-cases: $(SAT_DESIGN)
	python3 $(SAT_SRC)/model/gen_cases.py --sat --out tests/cases

# Generate them again in the build folder and compare them with the committed files
SAT_CASES_DIR ?= tests/cases
sat-cases-check: $(SAT_DESIGN)
	rm -rf $(SAT_DIR)/cases
	python3 $(SAT_SRC)/model/gen_cases.py --sat --out $(SAT_DIR)/cases
	set -e; for file in $(SAT_DIR)/cases/*.hex $(SAT_CASES_DIR)/sat_*.hex; do \
	  name=$$(basename $$file); cmp $(SAT_DIR)/cases/$$name $(SAT_CASES_DIR)/$$name; done
	@echo "sat-cases-check: $$(ls $(SAT_DIR)/cases | wc -l) files regenerated, each equal to $(SAT_CASES_DIR)"

# Run the derivative's runs and the SAT runs on the patched RTL
sat-bench: $(SAT_DESIGN)
	signoff run signoff/psch-deep-eco.toml --only lock,design,bench -j 4 --out $(SAT_DIR)/signoff-bench
