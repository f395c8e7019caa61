# Release 1.2: the speed grade of 135 MHz, revisions fast and fast-strip
#
# The grade is built from a copy of release 1.1's patched sources (eco/eco.mk) in
# build/fast/src, with the grade's own patches, if any, applied on top in order, so
# that releases 1.0 and 1.1 rebuild unchanged. Synthesis and layout read core_clk's
# period from PSCH_CORE_PERIOD (flow/psch_func.sdc); flow/config.mk sets it for the
# layout of the grade's revisions.

FAST_DIR := $(BUILD)/fast
FAST_SRC := $(FAST_DIR)/src
FAST_PATCHES := $(sort $(wildcard fast/*.patch))
FAST_DESIGN := $(FAST_SRC)/design.json
FAST_SYNTH := $(FAST_DIR)/synth
FAST_PERIOD := 7.40

.PHONY: fast-source fast-synth fast-bench fast-four-state fast-retime

# Copy release 1.1's patched sources and apply the grade's patches
$(FAST_DESIGN): $(ECO_DESIGN) $(FAST_PATCHES)
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(FAST_SRC)/
	jq --arg from "$(ECO_SRC)/" --arg to "$(FAST_SRC)/" \
	  '.files |= map(sub("^" + $$from; $$to)) | .bench.files |= map(sub("^" + $$from; $$to))' $(ECO_DESIGN) > $(FAST_DESIGN)
	set -e; for patch in $(FAST_PATCHES); do echo "fast: applying $$patch"; \
	  patch -d $(FAST_SRC) -p1 --no-backup-if-mismatch < $$patch; done

fast-source: $(FAST_DESIGN)

# Synthesize the grade's sources for core_clk at 7.40 ns
fast-synth: $(FAST_DESIGN)
	PSCH_CORE_PERIOD=$(FAST_PERIOD) $(MAKE) synth DESIGN_JSON=$(FAST_DESIGN) SYNTH_DIR=$(FAST_SYNTH)

# The locked testbench and the four-state reset check on the grade's sources
fast-bench: $(FAST_DESIGN)
	signoff run signoff/psch-fast.toml --only lock,design,bench -j 8 --out $(FAST_DIR)/signoff-bench

fast-four-state: $(FAST_DESIGN)
	$(MAKE) four-state BENCH_RTL="$$(jq -r '.files | join(" ")' $(FAST_DESIGN))" FOUR_STATE_BUILD=$(FAST_DIR)/four-state

# Re-time the routed release 1.1 revisions at 7.40 ns, from their sign-off runs' layouts
# and parasitics, and sort the paths by class
fast-retime:
	fast/retime.sh $(BUILD)/signoff/psch-base-eco $(FAST_PERIOD) $(FAST_DIR)/retime/base-eco
	fast/retime.sh $(BUILD)/signoff/psch-strip-eco $(FAST_PERIOD) $(FAST_DIR)/retime/strip-eco

# Constraints and taps of the grade's globally placed base, as CI checks them
fast-early:
	signoff run signoff/psch-fast.toml --early $(BUILD)/flow/results/ihp-sg13g2/psch/fast/global_place.def \
	  --out $(FAST_DIR)/signoff-early
