# Release 1.3: the derivative with five 1024x64 bin banks, revision deep
#
# The derivative is built from a copy of release 1.1's patched sources (eco/eco.mk) in
# build/deep/src, with the patches in deep/ applied on top, so that releases 1.0 to 1.2
# rebuild unchanged. Its layout runs in a work folder of its own, build/flow-deep, because
# its floorplan differs from that of every other revision but release 1.4's deep-eco, which
# shares both.

DEEP_DIR := $(BUILD)/deep
DEEP_SRC := $(DEEP_DIR)/src
DEEP_PATCHES := $(sort $(wildcard deep/*.patch))
DEEP_DESIGN := $(DEEP_SRC)/design.json
DEEP_SYNTH := $(DEEP_DIR)/synth
DEEP_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
DEEP_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
DEEP_RESULTS := $(BUILD)/flow-deep/results/ihp-sg13g2/psch/deep

# Cell area of the outline in um2, frozen at the routed cell area of the first full pass
# (816,652 um2, on the provisional outline from 856,000 um2) plus a margin of 4,000 um2
DEEP_CELL_AREA := 820652

.PHONY: deep-source deep-synth deep-bench deep-four-state deep-early deep-spares deep-power-sources

# Copy release 1.1's patched sources, apply the derivative's patches and swap the bin wrapper
$(DEEP_DESIGN): $(ECO_DESIGN) $(DEEP_PATCHES)
	rm -rf $(DEEP_SRC)
	mkdir -p $(DEEP_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(DEEP_SRC)/
	set -e; for patch in $(DEEP_PATCHES); do echo "deep: applying $$patch"; \
	  patch -d $(DEEP_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	jq --arg from "$(ECO_SRC)/" --arg to "$(DEEP_SRC)/" --arg macros "$(DEEP_MACROS)" \
	  '.files |= map(sub("^" + $$from; $$to) | sub("psch_sram_512x64"; "psch_sram_1024x64")) | .bench.files |= map(sub("^" + $$from; $$to)) | .macros = ($$macros | split(" "))' $(ECO_DESIGN) > $(DEEP_DESIGN).new
	mv $(DEEP_DESIGN).new $(DEEP_DESIGN)

deep-source: $(DEEP_DESIGN)

# Synthesize against the standard-cell Liberty that the layout and sign-off time with
deep-synth: $(DEEP_DESIGN)
	PSCH_SYNTH_CELL_LIB=$(DEEP_CELL_LIB) PSCH_SYNTH_MACROS="$(DEEP_MACROS)" \
	  $(MAKE) synth DESIGN_JSON=$(DEEP_DESIGN) SYNTH_DIR=$(DEEP_SYNTH)

# The locked testbench and the four-state reset check on the derivative's sources
deep-bench: $(DEEP_DESIGN)
	signoff run signoff/psch-deep.toml --only lock,design,bench,coverage,mutants -j 8 --out $(DEEP_DIR)/signoff-bench

deep-four-state: $(DEEP_DESIGN)
	$(MAKE) four-state BENCH_RTL="$$(jq -r '.files | join(" ")' $(DEEP_DESIGN))" FOUR_STATE_BUILD=$(DEEP_DIR)/four-state \
	  BENCH_MODELS="$(BENCH_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(BENCH_SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# Constraints and taps of the globally placed derivative, as CI checks them
deep-early:
	signoff run signoff/psch-deep.toml --early $(DEEP_RESULTS)/global_place.def --out $(DEEP_DIR)/signoff-early

# Spare census of a placed or routed DEF (DEEP_DEF, the routed layout by default)
DEEP_DEF ?= $(DEEP_RESULTS)/6_final.def
deep-spares:
	$(CHECK_PYTHON) scripts/check_spares.py --def $(DEEP_DEF) --floorplan $(BUILD)/flow-deep/floorplan.json

# Supply feed points of the derivative's die for the IR-drop analysis, written into signoff/
deep-power-sources:
	python3 scripts/power_sources.py $(DEEP_RESULTS)/6_final.def --pitch 200 --offset 100 --out signoff/psch-deep.power.toml
