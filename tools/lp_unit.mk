# Unit tests of the power revision, four-state

LP_UNIT_BUILD := $(BUILD)/lp/unit
LP_UNIT_MUTANT_BUILD := $(BUILD)/lp/unit-mutants
LP_UNIT_SOURCE := $(BUILD)/lp/src
LP_UNIT_MUTANTS := lp/unit/mutants.txt
LP_UNIT_TESTS := psch_bin_store_tb psch_registers_tb psch_axil_bridge_tb psch_dwell_control_tb \
                  psch_peak_search_tb
LP_UNIT_SEED ?= 1

# Files and clock of each test: the RTL modules by name, the kit's models and the index of the
# clock in design.json that the test runs at
LP_UNIT_RTL_psch_bin_store_tb := psch_pkg.sv psch_clock_gate.sv psch_sram_512x64.sv psch_bin_store.sv
LP_UNIT_MODELS_psch_bin_store_tb = $(BENCH_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                                   $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(BENCH_CELLS)
LP_UNIT_CLOCK_psch_bin_store_tb := 0
LP_UNIT_RTL_psch_registers_tb := psch_pkg.sv psch_clock_gate.sv psch_registers.sv
LP_UNIT_MODELS_psch_registers_tb = $(BENCH_CELLS)
LP_UNIT_CLOCK_psch_registers_tb := 0
LP_UNIT_RTL_psch_axil_bridge_tb := psch_clock_gate.sv psch_axil_bridge.sv
LP_UNIT_MODELS_psch_axil_bridge_tb = $(BENCH_CELLS)
LP_UNIT_CLOCK_psch_axil_bridge_tb := 1
LP_UNIT_RTL_psch_dwell_control_tb := psch_pkg.sv psch_dwell_control.sv
LP_UNIT_MODELS_psch_dwell_control_tb =
LP_UNIT_CLOCK_psch_dwell_control_tb := 0
LP_UNIT_RTL_psch_peak_search_tb := psch_pkg.sv psch_clock_gate.sv psch_peak_search.sv
LP_UNIT_MODELS_psch_peak_search_tb = $(BENCH_CELLS)
LP_UNIT_CLOCK_psch_peak_search_tb := 0

.PHONY: lp-unit-tests lp-unit-mutants lp-unit-run

# Run one test (LP_UNIT_TEST) on one RTL folder (LP_UNIT_RTL_DIR) in LP_UNIT_WORK. It writes one
# word to LP_UNIT_WORK/outcome: pass, fail (the test ran to its end and reported an error) or
# broken (a missing file, a build error, a crash, the watchdog or a log without a verdict).
lp-unit-run:
	@test -n "$(LP_UNIT_TEST)" -a -n "$(LP_UNIT_RTL_DIR)" -a -n "$(LP_UNIT_WORK)" || \
	  { echo "lp-unit-run: set LP_UNIT_TEST, LP_UNIT_RTL_DIR and LP_UNIT_WORK"; exit 1; }
	@rm -rf $(LP_UNIT_WORK)/cache $(LP_UNIT_WORK)/sim.log $(LP_UNIT_WORK)/outcome
	@mkdir -p $(LP_UNIT_WORK)
	@printf '%s\n' -DFUNCTIONAL $(LP_UNIT_MODELS_$(LP_UNIT_TEST)) \
	  $(addprefix $(LP_UNIT_RTL_DIR)/,$(LP_UNIT_RTL_$(LP_UNIT_TEST))) lp/unit/$(LP_UNIT_TEST).sv > $(LP_UNIT_WORK)/files.f
	@missing=0; for file in $$(grep -v '^-' $(LP_UNIT_WORK)/files.f); do \
	  test -f $$file || { echo "  missing $$file"; missing=1; }; done; \
	period=$$(jq -er '.clocks[$(LP_UNIT_CLOCK_$(LP_UNIT_TEST))].period_ns' $(LP_UNIT_SOURCE)/design.json) || missing=1; \
	if [ $$missing = 1 ]; then echo broken > $(LP_UNIT_WORK)/outcome; exit 0; fi; \
	start=$$(date +%s.%N); \
	poppy sim -f $(LP_UNIT_WORK)/files.f --top $(LP_UNIT_TEST) --timescale 1ns/1ps \
	  --seed $(LP_UNIT_SEED) --cache $(LP_UNIT_WORK)/cache +period_ns=$$period > $(LP_UNIT_WORK)/sim.log 2>&1; \
	status=$$?; \
	echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f\n", $$2 - $$1 }' > $(LP_UNIT_WORK)/seconds; \
	if [ $$status = 0 ] && grep -qx 'TEST PASS' $(LP_UNIT_WORK)/sim.log && ! grep -q 'TEST FAIL\|ERROR' $(LP_UNIT_WORK)/sim.log; then \
	  echo pass > $(LP_UNIT_WORK)/outcome; \
	elif [ $$status = 1 ] && grep -qx 'TEST FAIL' $(LP_UNIT_WORK)/sim.log && grep -q '^ERROR: lp/unit/' $(LP_UNIT_WORK)/sim.log \
	  && ! grep -q 'watchdog' $(LP_UNIT_WORK)/sim.log && ! grep -qx 'TEST PASS' $(LP_UNIT_WORK)/sim.log; then \
	  echo fail > $(LP_UNIT_WORK)/outcome; \
	else \
	  echo broken > $(LP_UNIT_WORK)/outcome; \
	fi

# Run each test on the revision's RTL and pass only if each prints TEST PASS
lp-unit-tests:
	@test -f $(LP_UNIT_SOURCE)/design.json || { echo "lp-unit-tests: no $(LP_UNIT_SOURCE), run make lp-source"; exit 1; }
	@mkdir -p $(LP_UNIT_BUILD)
	@passed=0; failed=0; for test in $(LP_UNIT_TESTS); do \
	  echo "lp-unit-tests: $$test on $(LP_UNIT_SOURCE)/rtl"; \
	  work=$(LP_UNIT_BUILD)/$$test; \
	  $(MAKE) --no-print-directory -s lp-unit-run LP_UNIT_TEST=$$test LP_UNIT_RTL_DIR=$(LP_UNIT_SOURCE)/rtl LP_UNIT_WORK=$$work; \
	  outcome=$$(cat $$work/outcome 2>/dev/null || echo broken); \
	  seconds=$$(cat $$work/seconds 2>/dev/null || echo -); \
	  if [ "$$outcome" = pass ]; then \
	    passed=$$((passed + 1)); echo "PASS $$test ($$seconds s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$test: $$outcome ($$seconds s), see $$work/sim.log"; \
	    grep -m 3 'ERROR\|Error\|error' $$work/sim.log | sed 's/^/  /'; \
	  fi; \
	done; \
	echo "lp-unit-tests: $$passed passed, $$failed failed"; \
	test $$failed = 0

# Apply each survivor to a copy of the revision's RTL and pass only if its test fails on it. The
# tests must first pass on the unchanged RTL.
lp-unit-mutants: lp-unit-tests
	@grep -qv '^#' $(LP_UNIT_MUTANTS) || { echo "lp-unit-mutants: no survivor in $(LP_UNIT_MUTANTS)"; exit 1; }
	@passed=0; failed=0; for survivor in $$(grep -v '^#' $(LP_UNIT_MUTANTS) | cut -f1); do \
	  work=$(LP_UNIT_MUTANT_BUILD)/$$survivor; \
	  location=$$(grep -v '^#' $(LP_UNIT_MUTANTS) | awk -F'\t' -v n=$$survivor '$$1 == n { print $$2 }'); \
	  rm -rf $$work; mkdir -p $$work; cp -r $(LP_UNIT_SOURCE)/rtl $$work/rtl; \
	  if ! test=$$(python3 lp/unit/apply_mutant.py $(LP_UNIT_MUTANTS) $$survivor $$work/rtl); then \
	    failed=$$((failed + 1)); echo "FAIL mutant $$survivor ($$location): not applied"; continue; fi; \
	  echo "lp-unit-mutants: mutant $$survivor ($$location) under $$test"; \
	  $(MAKE) --no-print-directory -s lp-unit-run LP_UNIT_TEST=$$test LP_UNIT_RTL_DIR=$$work/rtl LP_UNIT_WORK=$$work; \
	  outcome=$$(cat $$work/outcome 2>/dev/null || echo broken); \
	  seconds=$$(cat $$work/seconds 2>/dev/null || echo -); \
	  if [ "$$outcome" = fail ]; then \
	    passed=$$((passed + 1)); echo "PASS mutant $$survivor caught by $$test ($$seconds s)"; \
	    grep -m 1 '^ERROR: lp/unit/' $$work/sim.log | sed 's/^/  /'; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL mutant $$survivor: $$test ended $$outcome ($$seconds s), see $$work/sim.log"; \
	  fi; \
	done; \
	echo "lp-unit-mutants: $$passed passed, $$failed failed"; \
	test $$failed = 0 -a $$passed -gt 0
