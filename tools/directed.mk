# Directed reset and warm-up tests, four-state

DIRECTED_BUILD := $(BUILD)/directed
DIRECTED_DESIGN ?= design.json
DIRECTED_ROOT ?= $(CURDIR)
DIRECTED_NAME ?= $(if $(filter design.json,$(DIRECTED_DESIGN)),base,custom)
DIRECTED_TOP := psch_directed_tb
DIRECTED_TESTS := bridge_presented bridge_readies warm_drop search_end
DIRECTED_SEED ?= 1
DIRECTED_THREADS ?= 4

# Each revision as name:design description. Release 1.2 has release 1.1's sources, and release
# 1.6 is laid out from release 1.5's netlist.
DIRECTED_REVISIONS = base:design.json release-1.1:$(ECO_DESIGN) release-1.3:$(DEEP_DESIGN) \
                     release-1.4:$(SAT_DESIGN) release-1.5:$(LP_DESIGN)

.PHONY: directed-run directed-tests directed-tests-all

# Run one test (DIRECTED_TEST) on the RTL that one design description lists (DIRECTED_DESIGN) in
# DIRECTED_WORK. Relative file names are taken from DIRECTED_ROOT, the checkout unless given, as the
# sign-off reads them (an exported old checkout gives its own folder). It writes one word to
# DIRECTED_WORK/outcome: pass, fail (the test ran to its end and reported faults) or broken (a
# missing file, a build error, a crash, the watchdog or a log without a verdict).
directed-run:
	@test -n "$(DIRECTED_TEST)" -a -n "$(DIRECTED_DESIGN)" -a -n "$(DIRECTED_WORK)" || \
	  { echo "directed-run: set DIRECTED_TEST, DIRECTED_DESIGN and DIRECTED_WORK"; exit 1; }
	@rm -rf $(DIRECTED_WORK)/cache $(DIRECTED_WORK)/sim.log $(DIRECTED_WORK)/outcome $(DIRECTED_WORK)/seconds
	@mkdir -p $(DIRECTED_WORK)
	@echo broken > $(DIRECTED_WORK)/outcome; \
	design=$(DIRECTED_DESIGN); folder=$(DIRECTED_ROOT)/; \
	files=$$(jq -er --arg folder "$$folder" '.files[] | if startswith("/") then . else $$folder + . end' $$design) || exit 0; \
	macros=$$(jq -er '.macros[]' $$design) || exit 0; \
	period=$$(jq -er '.clocks[] | select(.port == "core_clk") | .period_ns' $$design) || exit 0; \
	printf '%s\n' -DFUNCTIONAL $(BENCH_CELLS) $$(printf '$(BENCH_SRAM)/%s.v ' $$macros) \
	  $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $$files tb/$(DIRECTED_TOP).sv > $(DIRECTED_WORK)/files.f; \
	missing=0; for file in $$(grep -v '^-' $(DIRECTED_WORK)/files.f); do \
	  test -f $$file || { echo "  missing $$file"; missing=1; }; done; \
	test $$missing = 0 || exit 0; \
	start=$$(date +%s.%N); \
	poppy sim -f $(DIRECTED_WORK)/files.f --top $(DIRECTED_TOP) --timescale 1ns/1ps \
	  --seed $(DIRECTED_SEED) --threads 1 --build-threads $(DIRECTED_THREADS) --cache $(DIRECTED_WORK)/cache \
	  +test=$(DIRECTED_TEST) +period_ns=$$period > $(DIRECTED_WORK)/sim.log 2>&1; \
	status=$$?; \
	echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f\n", $$2 - $$1 }' > $(DIRECTED_WORK)/seconds; \
	verdicts=$$(grep -cx 'TEST PASS\|TEST FAIL' $(DIRECTED_WORK)/sim.log); \
	if [ $$status = 0 ] && [ $$verdicts = 1 ] && grep -qx 'TEST PASS' $(DIRECTED_WORK)/sim.log \
	  && ! grep -q '^ERROR' $(DIRECTED_WORK)/sim.log; then \
	  echo pass > $(DIRECTED_WORK)/outcome; \
	elif [ $$status = 0 ] && [ $$verdicts = 1 ] && grep -qx 'TEST FAIL' $(DIRECTED_WORK)/sim.log \
	  && grep -q '^ERROR: $(DIRECTED_TEST): \[edge' $(DIRECTED_WORK)/sim.log && ! grep -q 'watchdog' $(DIRECTED_WORK)/sim.log; then \
	  echo fail > $(DIRECTED_WORK)/outcome; \
	fi

# Run the tests on one revision's RTL
directed-tests:
	@test -f $(DIRECTED_DESIGN) || { echo "directed-tests: no $(DIRECTED_DESIGN)"; exit 1; }
	@bad=0; for test in $(DIRECTED_TESTS); do \
	  work=$(DIRECTED_BUILD)/$(DIRECTED_NAME)/$$test; \
	  echo "directed-tests: $$test on $(DIRECTED_DESIGN)"; \
	  $(MAKE) --no-print-directory -s directed-run DIRECTED_TEST=$$test DIRECTED_DESIGN=$(DIRECTED_DESIGN) DIRECTED_WORK=$$work; \
	  outcome=$$(cat $$work/outcome 2>/dev/null || echo broken); \
	  seconds=$$(cat $$work/seconds 2>/dev/null || echo -); \
	  if [ $$outcome != pass ]; then \
	    bad=$$((bad + 1)); echo "FAIL $$test: $$outcome ($$seconds s), see $$work/sim.log"; \
	    grep -m 5 '^ERROR\|: error' $$work/sim.log | sed 's/^/  /'; \
	  else \
	    echo "PASS $$test ($$seconds s)"; \
	  fi; \
	done; \
	echo "directed-tests: $$(( $(words $(DIRECTED_TESTS)) - bad)) of $(words $(DIRECTED_TESTS)) passed on $(DIRECTED_DESIGN)"; \
	test $$bad = 0

# Run the tests on every revision's sources and print the outcomes and seconds as a table
directed-tests-all: design.json eco-source deep-source sat-source lp-source
	@bad=0; table=$(DIRECTED_BUILD)/table.txt; mkdir -p $(DIRECTED_BUILD); \
	printf '%-12s' revision > $$table; for test in $(DIRECTED_TESTS); do printf '%-32s' $$test >> $$table; done; echo >> $$table; \
	for revision in $(DIRECTED_REVISIONS); do \
	  name=$${revision%%:*}; design=$${revision#*:}; \
	  printf '%-12s' $$name >> $$table; \
	  for test in $(DIRECTED_TESTS); do \
	    work=$(DIRECTED_BUILD)/$$name/$$test; \
	    echo "directed-tests-all: $$test on $$name ($$design)"; \
	    $(MAKE) --no-print-directory -s directed-run DIRECTED_TEST=$$test DIRECTED_DESIGN=$$design DIRECTED_WORK=$$work; \
	    outcome=$$(cat $$work/outcome 2>/dev/null || echo broken); \
	    seconds=$$(cat $$work/seconds 2>/dev/null || echo -); \
	    if [ $$outcome != pass ]; then \
	      bad=$$((bad + 1)); \
	      echo "FAIL $$test on $$name: $$outcome, see $$work/sim.log"; \
	      grep -m 5 '^ERROR\|: error' $$work/sim.log | sed 's/^/  /'; \
	    fi; \
	    printf '%-32s' "$$outcome ($$seconds s)" >> $$table; \
	  done; \
	  echo >> $$table; \
	done; \
	cat $$table; \
	runs=$$(( $(words $(DIRECTED_REVISIONS)) * $(words $(DIRECTED_TESTS)) )); \
	echo "directed-tests-all: $$((runs - bad)) of $$runs runs passed"; \
	test $$bad = 0
