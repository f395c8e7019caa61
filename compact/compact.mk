# Release 1.6: release 1.5's base netlist in the compact outline, revision compact
#
# The revision takes the power revision's synthesis (lp/lp.mk) unchanged and lays it out anew
# in its own floorplan (flow/floorplan.py --layout compact).

COMPACT_DIR := $(BUILD)/compact
COMPACT_RESULTS := $(BUILD)/flow-compact/results/ihp-sg13g2/psch/compact

# Cell area that sizes the outline, in um2: the routed standard-cell area of the first full pass
# with the final layout settings (803,186 um2) plus 1% (8,032 um2), so that the routed layout
# lands near 59.75%, inside the floorplan check's window of 59.5% to 60.0%
COMPACT_CELL_AREA := 811218

.PHONY: compact-trial compact-crossing compact-early compact-clearance compact-pins \
	compact-power-sources compact-power-sources-check

# Global-route trial of the placed outline, with the nets across the band's south edge
compact-trial:
	$(MAKE) grt-trial FLOW_VARIANT=compact
	$(MAKE) placed-def FLOW_VARIANT=compact
	$(MAKE) compact-crossing COMPACT_CROSSING_DEF=$(COMPACT_RESULTS)/placed.def

COMPACT_CROSSING_DEF ?= $(COMPACT_RESULTS)/6_final.def
compact-crossing:
	python3 scripts/crossing_demand.py --def $(COMPACT_CROSSING_DEF) --floorplan $(BUILD)/flow-compact/floorplan.json

# Constraints and taps of the globally placed outline, as CI checks them
compact-early:
	signoff run signoff/psch-compact.toml --early $(COMPACT_RESULTS)/global_place.def --out $(COMPACT_DIR)/signoff-early

# Room in front of every SRAM pin edge, and the pins against release 1.0's base with their
# offsets on the new edges
compact-clearance:
	python3 scripts/check_sram_clearance.py --def $(COMPACT_RESULTS)/6_final.def

compact-pins:
	mkdir -p $(COMPACT_DIR)
	python3 scripts/check_outline.py --new-outline --base $(BUILD)/flow/results/ihp-sg13g2/psch/base/6_final.def \
	  --other $(COMPACT_RESULTS)/6_final.def --positions $(COMPACT_DIR)/pin_positions.txt

# Supply feed points of the outline for the IR-drop analysis, written into signoff/, and a check
# that the committed ones are those of the routed layout
compact-power-sources:
	python3 scripts/power_sources.py $(COMPACT_RESULTS)/6_final.def --pitch 200 --offset 100 \
	  --out signoff/psch-compact.power.toml

compact-power-sources-check:
	mkdir -p $(COMPACT_DIR)
	python3 scripts/power_sources.py $(COMPACT_RESULTS)/6_final.def --pitch 200 --offset 100 \
	  --out $(COMPACT_DIR)/compact.power.toml
	cmp signoff/psch-compact.power.toml $(COMPACT_DIR)/compact.power.toml

# Lay out release 1.0's strip and releases 1.1 to 1.4 from their RTL in this build folder; the
# sign-off of the outline lays out release 1.0's base first
.PHONY: compact-earlier-releases
compact-earlier-releases:
	$(MAKE) final FLOW_VARIANT=strip
	$(MAKE) deep-synth
	$(MAKE) final FLOW_VARIANT=deep
	$(MAKE) lp-earlier-releases

# Map of the trial's overflowing grid cells over the floorplan
.PHONY: compact-congestion-map
compact-congestion-map:
	python3 scripts/congestion_map.py --report $(BUILD)/flow-compact/reports/ihp-sg13g2/psch/compact/grt_trial_congestion.rpt \
	  --floorplan $(BUILD)/flow-compact/floorplan.json --out $(BUILD)/flow-compact/reports/ihp-sg13g2/psch/compact/trial_congestion.png
