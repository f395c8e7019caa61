# Testbench runs in Poppy, four-state

.PHONY: bench-poppy

bench-poppy: design.json
	mkdir -p $(BENCH_BUILD)/poppy
	printf '%s\n' -DFUNCTIONAL +incdir+rtl $(BENCH_CELLS) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_BUILD)/poppy/files.f
	scripts/bench_runs.sh $(BENCH_BUILD)/poppy $(BENCH_JOBS) \
	    poppy sim -f $(BENCH_BUILD)/poppy/files.f --top $(BENCH_TOP) --timescale 1ns/1ps \
	    --cache $(BENCH_BUILD)/poppy/cache \
	    | tee $(BENCH_BUILD)/poppy/summary
	@echo "bench-poppy: $$(grep -c '^PASS' $(BENCH_BUILD)/poppy/summary) passed, $$(grep -c '^FAIL' $(BENCH_BUILD)/poppy/summary) failed"
	@! grep -q '^FAIL' $(BENCH_BUILD)/poppy/summary

# Control outputs after reset, four-state
FOUR_STATE_BUILD := $(BUILD)/four-state
FOUR_STATE_TOP := psch_reset_known_tb
FOUR_STATE_SEED ?= 1
FOUR_STATE_CYCLES ?= 400

.PHONY: four-state

four-state: design.json
	mkdir -p $(FOUR_STATE_BUILD)
	printf '%s\n' -DFUNCTIONAL +incdir+rtl $(BENCH_CELLS) $(BENCH_MODELS) $(BENCH_RTL) tb/$(FOUR_STATE_TOP).sv \
	    > $(FOUR_STATE_BUILD)/files.f
	poppy sim -f $(FOUR_STATE_BUILD)/files.f --top $(FOUR_STATE_TOP) --timescale 1ns/1ps \
	    --seed $(FOUR_STATE_SEED) --cache $(FOUR_STATE_BUILD)/cache \
	    +period_ns=$$(jq -r '.clocks[0].period_ns' design.json) +cycles=$(FOUR_STATE_CYCLES)

# Bin store of the derivative on its own, four-state
DEEP_BIN_TEST_BUILD := $(BUILD)/deep/bin-test
DEEP_BIN_TEST_TOP := psch_bin_store_tb
DEEP_BIN_TEST_SEED ?= 1
DEEP_BIN_TEST_RTL := psch_pkg.sv psch_clock_gate.sv psch_sram_1024x64.sv psch_bin_store.sv

.PHONY: deep-bin-test

# Depend on deep-source, not on $(DEEP_DESIGN) itself: deep/deep.mk defines it after this file is read.
deep-bin-test: deep-source
	mkdir -p $(DEEP_BIN_TEST_BUILD)
	printf '%s\n' -DFUNCTIONAL $(BENCH_SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(BENCH_CELLS) $(addprefix $(DEEP_SRC)/rtl/,$(DEEP_BIN_TEST_RTL)) deep/bin_store_tb.sv > $(DEEP_BIN_TEST_BUILD)/files.f
	poppy sim -f $(DEEP_BIN_TEST_BUILD)/files.f --top $(DEEP_BIN_TEST_TOP) --timescale 1ns/1ps \
	    --seed $(DEEP_BIN_TEST_SEED) --cache $(DEEP_BIN_TEST_BUILD)/cache \
	    +period_ns=$$(jq -r '.clocks[0].period_ns' $(DEEP_DESIGN))

# Bin store of release 1.4's patched copy on its own, four-state
SAT_BIN_TEST_BUILD := $(BUILD)/deep-eco/bin-test

.PHONY: sat-bin-test

sat-bin-test: sat-source
	mkdir -p $(SAT_BIN_TEST_BUILD)
	printf '%s\n' -DFUNCTIONAL $(BENCH_SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(BENCH_CELLS) $(addprefix $(SAT_SRC)/rtl/,$(DEEP_BIN_TEST_RTL)) deep/bin_store_tb.sv > $(SAT_BIN_TEST_BUILD)/files.f
	poppy sim -f $(SAT_BIN_TEST_BUILD)/files.f --top $(DEEP_BIN_TEST_TOP) --timescale 1ns/1ps \
	    --seed $(DEEP_BIN_TEST_SEED) --cache $(SAT_BIN_TEST_BUILD)/cache \
	    +period_ns=$$(jq -r '.clocks[0].period_ns' $(SAT_DESIGN))
