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
