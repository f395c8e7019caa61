# Release 1.4: the derivative with STATUS.SAT, revision deep-eco
#
# The patches apply to a copy of the derivative's patched sources (deep/deep.mk) in
# build/deep-eco/src, so that releases 1.0 to 1.3 rebuild unchanged. The copy's synthesis is
# laid out in the derivative's outline and work folder (make final FLOW_VARIANT=deep-eco).

SAT_DIR := $(BUILD)/deep-eco
SAT_SRC := $(SAT_DIR)/src
SAT_PATCHES := eco/sat_flag_rtl.patch $(wildcard eco/sat_flag_bench.patch)
SAT_DESIGN := $(SAT_SRC)/design.json
SAT_SYNTH := $(SAT_DIR)/synth

.PHONY: sat-source sat-synth sat-bench sat-four-state sat-pins

# Copy the derivative's sources and the model, apply the patches in order, and name the copy's
# files and model in its design description. The bench allows twelve runs, which the
# derivative has, so the SAT tests join the run SAT_BENCH_RUN with the plusarg SAT_BENCH_THEN.
SAT_JQ := .files |= map(sub("^" + $$from; $$to)) | .bench.files |= map(sub("^" + $$from; $$to)) | .model = ($$to + "model/psch_model.py") | if (.bench.plusargs | index($$run)) == null then error("no bench run " + $$run) else .bench.plusargs |= map(if . == $$run then . + " " + $$then else . end) end
$(SAT_DESIGN): $(DEEP_DESIGN) $(SAT_PATCHES) $(wildcard model/*.py) eco/sat.mk $(wildcard eco/sat_bench.mk)
	rm -rf $(SAT_SRC)
	mkdir -p $(SAT_SRC)
	cp -r $(DEEP_SRC)/rtl $(DEEP_SRC)/tb model $(SAT_SRC)/
	rm -rf $(SAT_SRC)/model/__pycache__
	set -e; for patch in $(SAT_PATCHES); do echo "deep-eco: applying $$patch"; \
	  patch -d $(SAT_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	jq --arg from "$(DEEP_SRC)/" --arg to "$(SAT_SRC)/" --arg run "$(SAT_BENCH_RUN)" --arg then "$(SAT_BENCH_THEN)" '$(SAT_JQ)' $(DEEP_DESIGN) > $(SAT_DESIGN).new
	mv $(SAT_DESIGN).new $(SAT_DESIGN)

sat-source: $(SAT_DESIGN)

# Synthesize the patched copy with the derivative's settings
sat-synth: $(SAT_DESIGN)
	PSCH_SYNTH_CELL_LIB=$(DEEP_CELL_LIB) PSCH_SYNTH_MACROS="$(DEEP_MACROS)" \
	  $(MAKE) synth DESIGN_JSON=$(SAT_DESIGN) SYNTH_DIR=$(SAT_SYNTH)

# The four-state reset check on the patched RTL
sat-four-state: $(SAT_DESIGN)
	$(MAKE) four-state BENCH_RTL="$$(jq -r '.files | join(" ")' $(SAT_DESIGN))" FOUR_STATE_BUILD=$(SAT_DIR)/four-state \
	  BENCH_MODELS="$(BENCH_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(BENCH_SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# Die, core and every signal pin's shape and position against release 1.3's routed layout
SAT_RESULTS := $(BUILD)/flow-deep/results/ihp-sg13g2/psch/deep-eco
sat-pins:
	$(CHECK_PYTHON) scripts/check_outline.py --same-die --base $(DEEP_RESULTS)/6_final.def --other $(SAT_RESULTS)/6_final.def
