# Power measurement of release 1.1

LP_MEASURE := $(BUILD)/lp/measure
LP_BASE_SIGNOFF ?= $(LP_MEASURE)/signoff-base-eco
LP_STRIP_SIGNOFF ?= $(LP_MEASURE)/signoff-strip-eco
LP_RATE_DESIGN ?= $(BUILD)/eco/src/design.json
LP_RATES := $(LP_MEASURE)/load_rates.tsv
LP_GATE_RATES := $(LP_MEASURE)/gate_rates.tsv
LP_GATES_1_1 := $(LP_MEASURE)/gates_1.1.tsv
LP_COMPARE_OUT ?= $(LP_MEASURE)/power_compare

.PHONY: lp-measure-runs lp-gate-rates lp-power-table lp-load-rates lp-predict lp-power-compare lp-measure-test

# Lay out release 1.1's two revisions from the RTL and run the sign-off's power
# check on each
lp-measure-runs: eco-synth
	$(MAKE) final FLOW_VARIANT=base
	$(MAKE) final FLOW_VARIANT=strip
	$(MAKE) final FLOW_VARIANT=base-eco
	$(MAKE) final FLOW_VARIANT=strip-eco
	signoff run signoff/psch-base-eco.toml --only power -j 4 --out $(LP_BASE_SIGNOFF)
	signoff run signoff/psch-strip-eco.toml --only power -j 4 --out $(LP_STRIP_SIGNOFF)

# Tabulate the routed base of release 1.1 by unit and class
lp-power-table:
	@test -f $(LP_BASE_SIGNOFF)/power/instances.tsv || \
	  { echo "lp-power-table: no power rows in $(LP_BASE_SIGNOFF); run its power check first"; exit 1; }
	python3 lp/power_table.py $(LP_BASE_SIGNOFF) --out $(LP_MEASURE)/power_table

# Count the group loads and the enables of release 1.1's own gates in one workload run
define LP_RATE_RUN
@test -n "$(LP_SIMULATOR)" || { echo "lp-load-rates: no simulator command (LP_SIMULATOR)"; exit 1; }
mkdir -p $(LP_MEASURE)
{ printf 'unit\tgate\tenable\n'; \
  for lane in 0 1 2; do \
    printf 'u_engine.u_lanes\tu_engine.u_lanes.g_lane[%s].u_lane.u_gate\tu_engine.u_lanes.g_lane[%s].u_lane.u_gate.enable\n' \
      $$lane $$lane; done; \
  printf 'u_bins\tu_bins.u_gate\tu_bins.u_gate.enable\n'; } > $(LP_GATES_1_1)
python3 lp/load_rates.py --design $(LP_RATE_DESIGN) --groups lp/groups.tsv --enables $(LP_GATES_1_1) \
  --models $(BENCH_CELLS) $(BENCH_MODELS) --simulator '$(LP_SIMULATOR)' --work $(LP_MEASURE)/load-rates \
  --out $(LP_RATES).new --enables-out $(LP_GATE_RATES)
mv $(LP_RATES).new $(LP_RATES)
endef

lp-load-rates:
	$(LP_RATE_RUN)

$(LP_RATES): lp/groups.tsv lp/load_rates.py
	$(LP_RATE_RUN)

# Predict the base and strip after gating every group of role gate
lp-predict: $(LP_RATES)
	@test -n "$(LP_STRIP_SIGNOFF)" || \
	  { echo "lp-predict: no sign-off run of the strip revision; give LP_STRIP_SIGNOFF=folder"; exit 1; }
	python3 lp/predict.py $(LP_BASE_SIGNOFF) --strip $(LP_STRIP_SIGNOFF) --groups lp/groups.tsv \
	  --rates $(LP_RATES) --gate-rates $(LP_GATE_RATES) --out $(LP_MEASURE)/predict

# Set two sign-off runs side by side, OLD=folder NEW=folder
lp-power-compare:
	@test -n "$(OLD)" && test -n "$(NEW)" || { echo "lp-power-compare: give OLD=folder NEW=folder"; exit 1; }
	python3 lp/power_table.py --compare $(OLD) $(NEW) --out $(LP_COMPARE_OUT)

# See the table's checks fail on bad inputs
lp-measure-test:
	python3 tests/test_power_table.py

# Count each new gate's enable in the revision's workload run, the gates listed from its netlist
LP_REVISION_GATES := $(LP_MEASURE)/gates_1.5.tsv
lp-gate-rates: $(LP_DESIGN)
	@test -n "$(LP_SIMULATOR)" || { echo "lp-gate-rates: no simulator command (LP_SIMULATOR)"; exit 1; }
	@test -f $(LP_SYNTH)/psch.v || { echo "lp-gate-rates: synthesize the revision first (make lp-synth)"; exit 1; }
	mkdir -p $(LP_MEASURE)
	{ printf 'unit\tgate\tenable\n'; grep -o '^ *sg13g2_slgcp_1 \\[^ ]*' $(LP_SYNTH)/psch.v | sed 's/.*\\//; s/\.u_cell$$//' | \
	  sed -E 's/^((u_engine\.)?u_[a-z]+)(.*)$$/\1\t\1\3\t\1\3.enable/'; } > $(LP_REVISION_GATES)
	python3 lp/load_rates.py --design $(LP_DESIGN) --groups lp/groups.tsv --enables $(LP_REVISION_GATES) \
	  --models $(BENCH_CELLS) $(BENCH_MODELS) --simulator '$(LP_SIMULATOR)' --work $(LP_MEASURE)/load-rates-1.5 \
	  --out $(LP_MEASURE)/load_rates_1.5.tsv --enables-out $(LP_MEASURE)/gate_rates_1.5.tsv
