# Pinyon-PSCH build

SHELL := /bin/bash
BUILD := build
NPROC ?= 8

.PHONY: all
all: place

-include $(sort $(wildcard tools/*.mk))
-include flow/flow.mk
-include model/model.mk
-include tb/bench.mk
-include scripts/checks.mk
-include eco/eco.mk
-include fast/fast.mk
-include deep/deep.mk
-include eco/sat.mk
-include eco/sat_bench.mk
-include lp/lp.mk
-include lp/measure.mk
-include lp/equiv/equiv.mk
-include compact/compact.mk

.PHONY: ci signoff
ci:
	scripts/ci.sh

# Layout from the RTL, the sign-off command and the own checks of one revision; the
# revisions base-eco and strip-eco are those of release 1.1, fast and fast-strip those of
# release 1.2, deep that of release 1.3, deep-eco that of release 1.4, lp and lp-strip those
# of release 1.5, and compact that of release 1.6
signoff:
	$(if $(filter compact,$(FLOW_VARIANT)),compact/signoff.sh,$(if $(filter lp lp-strip,$(FLOW_VARIANT)),lp/signoff.sh,$(if $(filter deep-eco,$(FLOW_VARIANT)),eco/sat_signoff.sh,$(if $(filter %-eco,$(FLOW_VARIANT)),eco/signoff.sh,$(if $(filter fast%,$(FLOW_VARIANT)),fast/signoff.sh,$(if $(filter deep,$(FLOW_VARIANT)),deep/signoff.sh,scripts/signoff.sh)))))) $(or $(FLOW_VARIANT),base)

# Hand-off of one routed revision: the views, the GDS, the scan chain order, a check of the set and
# the pin comparison against the layout that the revision keeps its pins from
.PHONY: handoff
handoff: views
	cp $(FLOW_RESULTS)/6_final.gds $(VIEW_DIR)/psch.gds
	cp $(FLOW_RESULTS)/scan_chains.txt $(VIEW_DIR)/scan_chains.txt
	python3 scripts/handoff.py lef --dir $(VIEW_DIR) --def $(FLOW_RESULTS)/6_final.def
	python3 scripts/handoff.py check --dir $(VIEW_DIR) --def $(FLOW_RESULTS)/6_final.def \
	  --modes "$(VIEW_MODES)" --corners "$(VIEW_CORNERS)"
	set -o pipefail; if [ "$(FLOW_VARIANT)" = lp ] || [ "$(FLOW_VARIANT)" = lp-strip ]; then \
	  test -f $(BUILD)/flow/results/ihp-sg13g2/psch/base/6_final.def || { echo "handoff: route release 1.0's base first (make final)"; exit 1; }; \
	  $(CHECK_PYTHON) scripts/check_outline.py --south-edge --base $(BUILD)/flow/results/ihp-sg13g2/psch/base/6_final.def \
	    --other $(FLOW_RESULTS)/6_final.def | tee $(VIEW_DIR)/pins_against_base.txt; \
	elif [ "$(FLOW_VARIANT)" = compact ]; then \
	  test -f $(BUILD)/flow/results/ihp-sg13g2/psch/base/6_final.def || { echo "handoff: route release 1.0's base first (make final)"; exit 1; }; \
	  $(CHECK_PYTHON) scripts/check_outline.py --new-outline --base $(BUILD)/flow/results/ihp-sg13g2/psch/base/6_final.def \
	    --other $(FLOW_RESULTS)/6_final.def --positions $(VIEW_DIR)/pin_positions.txt \
	    | tee $(VIEW_DIR)/pins_against_base.txt; \
	elif [ "$(FLOW_VARIANT)" = deep-eco ]; then \
	  test -f $(BUILD)/flow-deep/results/ihp-sg13g2/psch/deep/6_final.def || { echo "handoff: route release 1.3's derivative first (make final FLOW_VARIANT=deep)"; exit 1; }; \
	  $(CHECK_PYTHON) scripts/check_outline.py --same-die --base $(BUILD)/flow-deep/results/ihp-sg13g2/psch/deep/6_final.def \
	    --other $(FLOW_RESULTS)/6_final.def | tee $(VIEW_DIR)/pins_against_deep.txt; \
	elif [ "$(FLOW_VARIANT)" = deep ]; then \
	  test -f $(BUILD)/flow/results/ihp-sg13g2/psch/base/6_final.def || { echo "handoff: route release 1.0's base first (make final)"; exit 1; }; \
	  $(CHECK_PYTHON) scripts/check_outline.py --derivative --base $(BUILD)/flow/results/ihp-sg13g2/psch/base/6_final.def \
	    --other $(FLOW_RESULTS)/6_final.def --positions $(VIEW_DIR)/pin_positions.txt \
	    | tee $(VIEW_DIR)/pins_against_base.txt; \
	elif [ "$(FLOW_VARIANT)" != base ]; then \
	  test -f $(OUTLINE_RESULTS)/base/6_final.def || { echo "handoff: route the base first (make final)"; exit 1; }; \
	  $(CHECK_PYTHON) scripts/check_outline.py --base $(OUTLINE_RESULTS)/base/6_final.def \
	    --strip $(FLOW_RESULTS)/6_final.def $(if $(filter base-% fast,$(FLOW_VARIANT)),--same-outline) \
	    | tee $(VIEW_DIR)/pins_against_base.txt; fi

# checks on the globally placed design that CI runs after flow-ci
PLACED_RESULTS = $(BUILD)/flow/results/ihp-sg13g2/psch/$(or $(FLOW_VARIANT),base)

.PHONY: equivalence-placed scan-flush early check-floorplan-fault
equivalence-placed: placed-netlist
	$(MAKE) equivalence EQ_NETLIST=$(PLACED_RESULTS)/global_place.v EQ_DIR=$(BUILD)/equivalence-placed

scan-flush: placed-netlist
	python3 scripts/scan_flush.py --netlist $(PLACED_RESULTS)/global_place.v \
	  --chains $(PLACED_RESULTS)/scan_chains.txt --work $(BUILD)/scan-flush

early:
	signoff run signoff/psch.toml --early $(PLACED_RESULTS)/global_place.def --out $(BUILD)/signoff-early

check-floorplan-fault:
	python3 tests/test_check_floorplan.py
