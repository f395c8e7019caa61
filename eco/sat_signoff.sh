#!/usr/bin/env bash
# Sign-off of release 1.4
set -uo pipefail
cd "$(dirname "$0")/.."

variant=${1:-deep-eco}
[ "$variant" = deep-eco ] || { echo "eco/sat_signoff.sh: give deep-eco, not $variant"; exit 2; }
config=signoff/psch-deep-eco.toml
flow=build/flow-deep/results/ihp-sg13g2/psch
results=$flow/deep-eco
logs=build/signoff-steps/deep-eco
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

# Lay out release 1.3's derivative, whose routed layout holds the frozen pins and outline and
# against which the hand-off compares its pins
step synth_derivative make deep-synth
step layout_derivative make final FLOW_VARIANT=deep

# Patch and synthesize the derivative's RTL, and lay the revision out in the derivative's outline
step synth_patched make sat-synth
step layout make final FLOW_VARIANT=deep-eco

# Sign off with the installed command; SIGNOFF OPEN exits 0 with every failure pending
step signoff signoff run "$config" --out build/signoff/psch-deep-eco ${SIGNOFF_ARGS:-}
grep -h '^SIGNOFF' "$logs/signoff.log" || echo "== signoff: no verdict line"

# Check what the command does not measure
step floorplan python3 scripts/check_floorplan.py --def "$results/6_final.def" \
    --floorplan build/flow-deep/floorplan.json --config flow/config.mk
step clock_insertion make clock-insertion FLOW_VARIANT=deep-eco INSERTION_STAGE=6_final PARASITICS=extract
step topmetal2 make check-tm2 GDS="$results/6_final.gds"
step scan_flush python3 scripts/scan_flush.py --netlist "$results/6_final.v" \
    --chains "$results/scan_chains.txt" --work build/scan-flush-deep-eco
step four_state make sat-four-state
step bin_store make sat-bin-test
step spares make deep-spares DEEP_DEF="$results/6_final.def"
step pins make sat-pins

# Write the hand-off views and check the set, with the pin comparison against release 1.3
step handoff make handoff FLOW_VARIANT=deep-eco

echo "failed steps: ${failed_names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
