#!/usr/bin/env bash
# Sign-off of the compact outline
set -uo pipefail
cd "$(dirname "$0")/.."

variant=${1:-compact}
[ "$variant" = compact ] || { echo "compact/signoff.sh: give compact, not $variant"; exit 2; }
config=signoff/psch-compact.toml
results=build/flow-compact/results/ihp-sg13g2/psch/compact
release_base=build/flow/results/ihp-sg13g2/psch/base/6_final.def
power_1_1=build/compact/release-1.1-power-base
power_1_5=build/compact/release-1.5-power-lp
logs=build/signoff-steps/compact
mkdir -p "$logs"
passed=0
failed=0
failed_names=()

# Run one named step, log it and count the result
step() {
    local name=$1
    shift
    local log=$logs/$name.log
    local start_time=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "== $name: PASS ($((SECONDS - start_time)) s)"
    else
        failed=$((failed + 1))
        failed_names+=("$name")
        echo "== $name: FAIL ($((SECONDS - start_time)) s), last lines of $log:"
        tail -n 30 "$log"
    fi
}

# Lay out release 1.0's base, whose pins the outline keeps
step synth make synth
step layout_base make final FLOW_VARIANT=base

# Synthesize and lay out release 1.5's base, and measure its power. The compact outline takes
# the power revision's netlist of the same checkout, so it is held to no record.
step synth_revision make lp-synth
step layout_release_1_5 make final FLOW_VARIANT=lp
step power_release_1_5 signoff run signoff/psch-lp.toml --only power -j 4 --out "$power_1_5"

# Lay out release 1.1's base from its RTL, and measure its power
step synth_release_1_1 make eco-synth
step layout_release_1_1 make final FLOW_VARIANT=base-eco
step power_release_1_1 signoff run signoff/psch-base-eco.toml --only power -j 4 --out "$power_1_1"

# Lay out the netlist in the compact outline
step layout make final FLOW_VARIANT=compact
step feed_points make compact-power-sources-check

# Sign off with the installed command; SIGNOFF OPEN exits 0 with every failure pending
step signoff signoff run "$config" --out build/signoff/psch-compact ${SIGNOFF_ARGS:-}
grep -h '^SIGNOFF' "$logs/signoff.log" || echo "== signoff: no verdict line"

# Check what the command does not measure
step floorplan python3 scripts/check_floorplan.py --def "$results/6_final.def" \
    --floorplan build/flow-compact/floorplan.json --config flow/config.mk
step clearance make compact-clearance
step pins make compact-pins
step gate_tree python3 scripts/check_gate_tree.py --netlist "$results/6_final.v" \
    --gates "$(grep -c '^ *sg13g2_slgcp_1 ' build/lp/synth/psch.v)"
step clock_insertion make clock-insertion FLOW_VARIANT="$variant" INSERTION_STAGE=6_final PARASITICS=extract
step topmetal2 make check-tm2 GDS="$results/6_final.gds"
step scan_flush python3 scripts/scan_flush.py --netlist "$results/6_final.v" \
    --chains "$results/scan_chains.txt" --work build/scan-flush-compact
step four_state make lp-four-state
step power_table_1_1 make lp-power-compare OLD="$power_1_1" NEW=build/signoff/psch-compact \
    LP_COMPARE_OUT=build/compact/power-against-1.1
step power_table_1_5 make lp-power-compare OLD="$power_1_5" NEW=build/signoff/psch-compact \
    LP_COMPARE_OUT=build/compact/power-against-1.5

# Write the hand-off views and check the set
step handoff make handoff FLOW_VARIANT="$variant"

echo "failed steps: ${failed_names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
