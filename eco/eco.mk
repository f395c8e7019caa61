# Release 1.1: the WARM interrupt, revisions base-eco and strip-eco
#
# The patches in eco/ apply to a copy of the sources in build/eco/src. The
# copy's design description names its files from the project's root, as the
# sign-off reads it. The copy's synthesis is laid out in release 1.0's outlines
# (make final FLOW_VARIANT=base-eco or strip-eco).

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/warm_irq_rtl.patch eco/warm_irq_bench.patch
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_SYNTH := $(ECO_DIR)/synth

.PHONY: eco-source eco-synth eco-bench eco-four-state

# Copy the sources and apply the patches in order
$(ECO_DESIGN): design.json $(ECO_PATCHES) $(shell jq -r '.files[], .bench.files[]' design.json) tb/psch_reset_known_tb.sv
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	jq --arg src "$(ECO_SRC)/" '.files |= map($$src + .) | .bench.files |= map($$src + .)' $(ECO_SRC)/design.json > $(ECO_SRC)/design.json.new
	mv $(ECO_SRC)/design.json.new $@

eco-source: $(ECO_DESIGN)

# Synthesize the patched RTL with the release's script and constraints
eco-synth: $(ECO_DESIGN)
	$(MAKE) synth DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH)

# Run the patched testbench and the four-state reset check on the patched RTL
eco-bench: $(ECO_DESIGN)
	signoff run signoff/psch-base-eco.toml --only lock,design,bench -j 8 --out $(ECO_DIR)/signoff-bench

eco-four-state: $(ECO_DESIGN)
	$(MAKE) four-state BENCH_RTL="$$(jq -r '.files | join(" ")' $(ECO_DESIGN))" FOUR_STATE_BUILD=$(ECO_DIR)/four-state
