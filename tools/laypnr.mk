# Layout flow on laypnr
#
# Pictures come from openroad, which cannot read laypnr's databases, so they
# are drawn from a DEF.

LAYOUT_TOOL ?= /usr/local/bin/laypnr
PICTURE_TOOL ?= $(shell command -v openroad)
LAYOUT_CORES := 8
# Netlists: release 1.1's base-eco and strip-eco take eco/eco.mk's, the speed grade's fast and
# fast-strip fast/fast.mk's, the derivative deep deep/deep.mk's, release 1.4's deep-eco
# eco/sat.mk's, and lp, lp-strip and compact lp/lp.mk's. Both derivatives share the derivative's
# work folder and floorplan; lp with lp-strip, and compact, have a work folder and floorplan of
# their own.
FLOW_VARIANT ?= base
ECO_VARIANTS := base-eco strip-eco
DEEP_VARIANTS := deep deep-eco
LP_VARIANTS := lp lp-strip
LAYOUT_NETLIST ?= $(if $(filter $(ECO_VARIANTS),$(FLOW_VARIANT)),$(BUILD)/eco/synth/psch.v,$(if $(filter fast fast-strip,$(FLOW_VARIANT)),$(BUILD)/fast/synth/psch.v,$(if $(filter deep,$(FLOW_VARIANT)),$(BUILD)/deep/synth/psch.v,$(if $(filter deep-eco,$(FLOW_VARIANT)),$(BUILD)/deep-eco/synth/psch.v,$(if $(filter $(LP_VARIANTS) compact,$(FLOW_VARIANT)),$(BUILD)/lp/synth/psch.v,$(BUILD)/synth/psch.v)))))
LAYOUT_SDC ?= flow/psch_func.sdc
FLOW_WORK ?= $(if $(filter $(DEEP_VARIANTS),$(FLOW_VARIANT)),$(BUILD)/flow-deep,$(if $(filter $(LP_VARIANTS),$(FLOW_VARIANT)),$(BUILD)/flow-lp,$(if $(filter compact,$(FLOW_VARIANT)),$(BUILD)/flow-compact,$(BUILD)/flow)))
FLOORPLAN_LAYOUT = $(if $(filter $(DEEP_VARIANTS),$(FLOW_VARIANT)),deep,$(if $(filter $(LP_VARIANTS),$(FLOW_VARIANT)),lp,$(if $(filter compact,$(FLOW_VARIANT)),compact,base)))
# Cell area of the outline in um2, frozen at the routed cell area of the first
# full pass, or "netlist" for an estimate from the synthesized netlist; the
# derivative's is DEEP_CELL_AREA (deep/deep.mk), the power revision's LP_CELL_AREA (lp/lp.mk) and
# the compact outline's COMPACT_CELL_AREA (compact/compact.mk)
FLOORPLAN_CELL_AREA ?= $(if $(filter $(DEEP_VARIANTS),$(FLOW_VARIANT)),$(DEEP_CELL_AREA),$(if $(filter $(LP_VARIANTS),$(FLOW_VARIANT)),$(LP_CELL_AREA),$(if $(filter compact,$(FLOW_VARIANT)),$(COMPACT_CELL_AREA),884261)))
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

FLOW_ROOT = $(abspath $(FLOW_WORK))
FLOW_RESULTS = $(FLOW_ROOT)/results/ihp-sg13g2/psch/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_ROOT)/logs/ihp-sg13g2/psch/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_ROOT)/reports/ihp-sg13g2/psch/$(FLOW_VARIANT)

# The netlist and SDC are staged as the flow's synthesis results; -o keeps
# make from running synthesis again on account of them.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_ROOT) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(LAYOUT_CORES) POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/eco.tcl SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc
LAYPNR = $(ORFS) OPENROAD_EXE=$(LAYOUT_TOOL)
RUN_IN_FLOW = $(LAYPNR) run

.PHONY: floorplan-data floorplan place final cts clock-insertion grt-trial placed-def picture picture-final flow-ci flow-step

# Stage the netlist and constraints
$(FLOW_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

# Derive the floorplan; a changed outline restarts the flow at the floorplan,
# and changed scan stitching at global placement
floorplan-data: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(PYTHON) flow/floorplan.py --layout $(FLOORPLAN_LAYOUT) $(if $(filter netlist,$(FLOORPLAN_CELL_AREA)),,--cell-area $(FLOORPLAN_CELL_AREA)) $(FLOORPLAN_OPTIONS) \
	  --netlist $(LAYOUT_NETLIST) --out $(FLOW_ROOT)
	@if [ -f $(FLOW_RESULTS)/2_1_floorplan.odb ] && [ $(FLOW_ROOT)/floorplan.tcl -nt $(FLOW_RESULTS)/2_1_floorplan.odb ]; then \
	  echo "floorplan changed: restarting at 2_1_floorplan"; rm -f $(FLOW_RESULTS)/2_1_floorplan.odb; fi
	@if [ -f $(FLOW_RESULTS)/3_3_place_gp.odb ] && { [ ! -f $(FLOW_RESULTS)/scan_chains.txt ] || \
	  [ flow/hooks/scan_stitch.tcl -nt $(FLOW_RESULTS)/scan_chains.txt ]; }; then \
	  echo "scan chains out of date: restarting at 3_3_place_gp"; rm -f $(FLOW_RESULTS)/3_3_place_gp.odb; fi

floorplan: floorplan-data
	$(LAYPNR) floorplan

place: floorplan-data
	$(LAYPNR) place

# Through clock tree, routing, fill and GDS to 6_final (odb, def, gds, v, spef);
# the GDS merge stamps the time of writing, so the GDS then gets fixed dates
final: floorplan-data
	$(LAYPNR) finish
	$(PYTHON) scripts/gds_dates.py $(FLOW_RESULTS)/6_final.gds

cts: floorplan-data
	$(LAYPNR) cts

# Insertion delays of the built trees against the plan (R11, R12), as a check
# on a saved stage: 4_cts on placement estimates by default, or the final
# layout with INSERTION_STAGE=6_final PARASITICS=extract
INSERTION_STAGE ?= 4_cts
PARASITICS ?= placement
clock-insertion:
	$(RUN_IN_FLOW) RUN_SCRIPT=$(CURDIR)/flow/report_insertion.tcl RUN_LOG_NAME_STEM=clock_insertion_$(INSERTION_STAGE) \
	  LAYOUT_DB=$(INSERTION_STAGE).odb LAYOUT_SDC=$(INSERTION_STAGE).sdc PARASITICS=$(PARASITICS) \
	  || { grep '^insertion ' $(FLOW_LOGS)/clock_insertion_$(INSERTION_STAGE).log; exit 1; }
	@grep '^insertion ' $(FLOW_LOGS)/clock_insertion_$(INSERTION_STAGE).log

# Run one stage again, e.g. make flow-step STEP=do-3_3_place_gp
flow-step: floorplan-data
	$(LAYPNR) $(STEP)

# Route the placed design globally and record the overflow
grt-trial: place
	$(RUN_IN_FLOW) RUN_SCRIPT=$(CURDIR)/flow/grt_trial.tcl RUN_LOG_NAME_STEM=grt_trial
	@cat $(FLOW_REPORTS)/grt_trial.rpt

placed-def: place
	$(RUN_IN_FLOW) RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=placed_def \
	  LAYOUT_DB=3_place.odb LAYOUT_DEF=placed.def

picture: placed-def
	QT_QPA_PLATFORM=offscreen $(ORFS) OPENROAD_EXE="$(PICTURE_TOOL) -gui" run \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture LAYOUT_DEF=placed.def PICTURE=placed.png
	@echo "picture: $(FLOW_REPORTS)/placed.png"

# Picture of the routed layout
picture-final:
	QT_QPA_PLATFORM=offscreen $(ORFS) OPENROAD_EXE="$(PICTURE_TOOL) -gui" run \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture_final LAYOUT_DEF=6_final.def PICTURE=final.png \
	  PICTURE_LAYERS="Metal2 Metal3 Metal4 Metal5 TopMetal1"
	@echo "picture: $(FLOW_REPORTS)/final.png"

# Flow through global placement with checks that fail the run
flow-ci: floorplan-data
	$(LAYPNR) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(RUN_IN_FLOW) RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed LAYOUT_DB=3_3_place_gp.odb
	$(RUN_IN_FLOW) RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=global_place_def \
	  LAYOUT_DB=3_3_place_gp.odb LAYOUT_DEF=global_place.def
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_RESULTS)/global_place.def \
	  --floorplan $(FLOW_ROOT)/floorplan.json --config flow/config.mk --placed

# Netlist of the globally placed design, for the equivalence check
placed-netlist:
	$(RUN_IN_FLOW) RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=global_place_netlist \
	  LAYOUT_DB=3_3_place_gp.odb LAYOUT_NETLIST_OUT=global_place.v

# Slack of the placed design at each corner, and its utilization in both outlines
slack: place
	$(RUN_IN_FLOW) RUN_SCRIPT=$(CURDIR)/flow/report_slack.tcl RUN_LOG_NAME_STEM=slack LAYOUT_DB=3_place.odb
	@grep '^slack ' $(FLOW_LOGS)/slack.log

# Timing and abstract views of the routed revision, from 6_final: an abstract
# LEF, netlists, SPEF for each corner, SDC for each mode and Liberty for each
# mode and corner. Each Liberty view is written in a session of its own, with
# one corner loaded.
VIEW_DIR = $(abspath $(BUILD)/handoff/$(FLOW_VARIANT))
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
RUN_VIEW = $(RUN_IN_FLOW) VIEW_DIR=$(VIEW_DIR)

.PHONY: views views-extract views-timing
views-extract:
	@test -f $(FLOW_RESULTS)/6_final.odb || { echo "views: no routed $(FLOW_VARIANT) layout, run make final first"; exit 1; }
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)
	$(RUN_VIEW) RUN_SCRIPT=$(CURDIR)/flow/views/extract.tcl RUN_LOG_NAME_STEM=views_extract
	$(PYTHON) scripts/handoff.py spef --dir $(VIEW_DIR)

views-timing: views-extract
	@pids=""; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  $(RUN_VIEW) CORNERS=$$corner VIEW_MODE=$$mode RUN_SCRIPT=$(CURDIR)/flow/views/timing.tcl \
	    RUN_LOG_NAME_STEM=views_$${mode}_$$corner >/dev/null 2>&1 & pids="$$pids $$!"; done; done; \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  grep -H -m1 -i "error" $(FLOW_LOGS)/views_*_*.log; exit $$status

views: views-timing
	for mode in $(VIEW_MODES); do \
	  $(RUN_VIEW) VIEW_MODE=$$mode RUN_SCRIPT=$(CURDIR)/flow/views/sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode || exit 1; done
