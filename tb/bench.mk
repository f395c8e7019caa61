# Pinyon-PSCH testbench

BENCH_BUILD := $(BUILD)/bench
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := $(BENCH_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                $(BENCH_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_RTL = $(shell jq -r '.files[]' design.json)
BENCH_TB = $(shell jq -r '.bench.files[]' design.json)
BENCH_TOP = $(shell jq -r '.bench.top' design.json)
BENCH_JOBS ?= $(NPROC)

.PHONY: bench bench-build

# Build the testbench as signoff does, with unique random values for uninitialised state
bench-build: $(BENCH_BUILD)/obj/$(BENCH_TOP)

$(BENCH_BUILD)/obj/$(BENCH_TOP): design.json $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique -DFUNCTIONAL -Irtl --top-module $(BENCH_TOP) \
	    --Mdir $(BENCH_BUILD)/obj -j $(BENCH_JOBS) -o $(BENCH_TOP) \
	    $(BENCH_CELLS) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_BUILD)/build.log 2>&1 \
	    || { tail -20 $(BENCH_BUILD)/build.log; exit 1; }

# Run every run of design.json and fail if any fails
bench: bench-build
	mkdir -p $(BENCH_BUILD)/runs
	scripts/bench_runs.sh $(BENCH_BUILD)/runs $(BENCH_JOBS) \
	    $(BENCH_BUILD)/obj/$(BENCH_TOP) +verilator+seed+1 +verilator+error+limit+20 \
	    | tee $(BENCH_BUILD)/runs/summary
	@echo "bench: $$(grep -c '^PASS' $(BENCH_BUILD)/runs/summary) passed, $$(grep -c '^FAIL' $(BENCH_BUILD)/runs/summary) failed"
	@! grep -q '^FAIL' $(BENCH_BUILD)/runs/summary

