# Pinyon-PSCH layout settings

# Design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = psch
export DESIGN_NICKNAME = psch
export FLOW_VARIANT ?= base

# Constraints
export SDC_FILE ?= $(DESIGN_DIR)/psch_func.sdc

# clock period of the first run (core_clk), which the SDC also sets
export ABC_CLOCK_PERIOD_IN_PS = 8510

# Speed grade 135 MHz, the revisions fast and fast-strip (the plan's section Speed grade
# 135 MHz): core_clk at 7.40 ns, which the SDC takes from PSCH_CORE_PERIOD, the SRAM clock
# lead window at slow (low end, aim, high end), the lead under which an SRAM clock is moved
# up its tree, and the least lead at fast
ifneq ($(filter fast fast-strip,$(FLOW_VARIANT)),)
export PSCH_CORE_PERIOD = 7.40
export PSCH_SRAM_LEAD = 0.75 0.96 1.2
export PSCH_SRAM_ADVANCE = 0.90
export PSCH_SRAM_LEAD_FAST = 0.30
endif

# Derivative deep, five 1024x64 bin banks at 117.5 MHz (the plan's section Derivative with
# 1024-word bin banks): the SRAM clock lead window of 0.75 to 1.2 ns at slow and at least
# 0.30 ns at fast, re-derived for the 1024x64, whose input hold sets the low end as the
# 512x64's does. The aim sits at 1.05 ns, because repair and routing moved the leads by
# -0.18 to +0.06 ns from the tree's reading on the frozen outline's first pass. A moved
# SRAM clock gets a buffer at its pin. Release 1.4's deep-eco, laid out in the derivative's
# outline, takes the same settings.
ifneq ($(filter deep deep-eco,$(FLOW_VARIANT)),)
export PSCH_SRAM_LEAD = 0.75 1.05 1.2
export PSCH_SRAM_ADVANCE = 1.00
export PSCH_SRAM_LEAD_FAST = 0.30
export PSCH_SRAM_PIN_BUFFER = 1
endif

# Power revision lp and lp-strip (the plan's section Power revision with clock gating): release
# 1.0's SRAM window, with the leads that routing moved near its ends mended on the routed
# layout (tools/eco.tcl). The compact outline of release 1.6 keeps them.
ifneq ($(filter lp lp-strip compact,$(FLOW_VARIANT)),)
export PSCH_SRAM_LEAD_ECO = 1
endif

# The compact outline's long SRAM output nets get a buffer at the pin where sign-off's maximum
# wire capacitance would break the SRAM's limit (tools/eco.tcl)
ifeq ($(FLOW_VARIANT),compact)
export PSCH_SRAM_DOUT_ECO = 1
endif

# Release 1.0's outlines, base and strip, laid out from this RTL: the routed ECO keeps 15% of
# each capacitance limit in hand on extracted wires (tools/eco.tcl), since sign-off's slow corner
# reads wire capacitance at 1.12 times the ECO's nominal rules
ifneq ($(filter base strip,$(FLOW_VARIANT)),)
export PSCH_CAP_ECO = 1
endif

# leave scan_en free wherever the flow reads the SDC
export PLATFORM_TCL = $(DESIGN_DIR)/hooks/load.tcl

# SRAMs
PDK_ROOT ?= /opt/pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist $(if $(filter deep deep-eco,$(FLOW_VARIANT)),RM_IHPSG13_1P_1024x64_c2_bm_bist,RM_IHPSG13_1P_512x64_c2_bm_bist)
export PSCH_SRAM_MASTERS = $(SRAMS)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Floorplan
#
# The outline comes from flow/floorplan.py, which writes floorplan.mk into the
# flow's work folder.
include $(WORK_HOME)/floorplan.mk
export MAKE_TRACKS = $(DESIGN_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(DESIGN_DIR)/fastroute.tcl

# The compact outline's buses pass the macro field on Metal2 and Metal4 in the gaps beside its
# columns, where no cell stands, so global routing cuts less of Metal2
ifeq ($(FLOW_VARIANT),compact)
export PSCH_METAL2_ADJUSTMENT = 0.3
endif
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/hooks/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/hooks/floorplan.tcl

# Power grid
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/hooks/post_pdn.tcl

# Placement
#
# Timing-driven placement stays on, since the scan flops come from a script
# and not from scan_replace.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/hooks/scan_stitch.tcl

# The compact outline holds its logic in the band and the pin channels. At the stock density
# and macro halo of 40 um the placer spread it over the field's channels, and its nets then
# crowded the gaps beside the columns.
ifeq ($(FLOW_VARIANT),compact)
export PLACE_DENSITY = 0.75
export MACRO_PLACE_HALO = 0 0
endif

# deep and deep-eco add their spare islands once the chains are stitched
ifneq ($(filter deep deep-eco,$(FLOW_VARIANT)),)
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/hooks/stitch_spares.tcl
endif

# Clock tree
#
# Liberty's fanout limit of 8 binds the tree too, so leaves take 8 sinks at most
# and the root is buffered every 100 um. Repair runs in POST_CTS_TCL instead, once
# the SDC has been read again with the tree's latencies (the flow has unset
# SDC_FILE by then, so its path is passed as PSCH_SDC_FILE).
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/hooks/post_cts.tcl
export PSCH_SDC_FILE := $(SDC_FILE)

# Timing repair
export HOLD_SLACK_MARGIN = 0.1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# The ECO on the routed design uses the router's own repair commands, so the
# make include of the layout tool names it as POST_DETAIL_ROUTE_TCL.

# Finishing
#
# Fill cells only: the decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
