# Pinyon-PSCH synthesis and equivalence

DESIGN_JSON ?= design.json
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_SDC ?= flow/psch_func.sdc
EQ_NETLIST ?= $(SYNTH_DIR)/psch.v
EQ_DIR ?= $(BUILD)/equivalence

# read sources, include folders and defines from the design description
design_words = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
    defines = d.get("defines") or []; \
    defines = [f"{k}={v}" for k, v in defines.items()] if isinstance(defines, dict) else defines; \
    print(" ".join(["-I" + i for i in d.get("inc") or []] + ["-D" + x for x in defines] + d["files"]))' \
    $(DESIGN_JSON) 2>/dev/null)
SYNTH_WORDS ?= $(design_words)
SYNTH_FILES = $(filter-out -I% -D%,$(SYNTH_WORDS))

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIB := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SYNTH_MACRO_LIBS := $(foreach macro,RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
    $(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: synth synth-units synth-report equivalence

synth: $(SYNTH_DIR)/psch.v

synth-units: $(SYNTH_DIR)/units/psch_units.v

$(SYNTH_DIR)/psch.v: tools/synth.tcl $(SYNTH_SDC) $(DESIGN_JSON) $(SYNTH_FILES)
	@test -n "$(SYNTH_FILES)" || { echo "synth: no RTL files in $(DESIGN_JSON)"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) flat -- $(SYNTH_WORDS) 2>&1 | tee $(SYNTH_DIR)/synth.log; \
	    test $${PIPESTATUS[0]} -eq 0
	@! grep -q "SDC-002" $(SYNTH_DIR)/synth.log || { echo "synth: some constraints were not applied (SDC-002)"; rm -f $@; exit 1; }

# Keep every module for the count by unit only: its border buffers make it no netlist for layout.
$(SYNTH_DIR)/units/psch_units.v: tools/synth.tcl $(SYNTH_SDC) $(DESIGN_JSON) $(SYNTH_FILES)
	@test -n "$(SYNTH_FILES)" || { echo "synth: no RTL files in $(DESIGN_JSON)"; exit 1; }
	mkdir -p $(SYNTH_DIR)/units
	gatesyn tools/synth.tcl $(SYNTH_DIR)/units $(SYNTH_SDC) units -- $(SYNTH_WORDS) \
	    > $(SYNTH_DIR)/units/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/units/synth.log; exit 1; }

synth-report: $(SYNTH_DIR)/psch.v $(SYNTH_DIR)/units/psch_units.v
	python3 tools/synth_report.py --lib $(SYNTH_LIB) $(addprefix --macro-lib ,$(SYNTH_MACRO_LIBS)) \
	    --flat $(SYNTH_DIR)/psch.v --units $(SYNTH_DIR)/units/psch_units.v --depth $(or $(UNIT_DEPTH),1) \
	    | tee $(SYNTH_DIR)/units.txt

equivalence: $(EQ_NETLIST)
	tools/eqcheck/run.sh $(EQ_NETLIST) $(EQ_DIR) $(SYNTH_DIR)/stages $(SYNTH_WORDS)
