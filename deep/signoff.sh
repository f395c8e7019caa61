#!/usr/bin/env bash
# Sign-off of the derivative deep
set -uo pipefail
cd "$(dirname "$0")/.."

variant=${1:-deep}
[ "$variant" = deep ] || { echo "deep/signoff.sh: give deep, not $variant"; exit 2; }
config=signoff/psch-deep.toml
results=build/flow-deep/results/ihp-sg13g2/psch/deep
logs=build/signoff-steps/deep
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

# Rebuild release 1.0's base, whose routed layout holds the frozen ports and pin order and
# against which the hand-off compares its pins
step synth make synth
step layout_release make final FLOW_VARIANT=base

# Synthesize the derivative's sources and lay it out
step synth_derivative make deep-synth
step layout make final FLOW_VARIANT=deep

# Sign off with the installed command; SIGNOFF OPEN exits 0 with every failure pending
step signoff signoff run "$config" --out build/signoff/psch-deep ${SIGNOFF_ARGS:-}
grep -h '^SIGNOFF' "$logs/signoff.log" || echo "== signoff: no verdict line"

# Check what the command does not measure
step floorplan python3 scripts/check_floorplan.py --def "$results/6_final.def" \
    --floorplan build/flow-deep/floorplan.json --config flow/config.mk
step clock_insertion make clock-insertion FLOW_VARIANT=deep INSERTION_STAGE=6_final PARASITICS=extract
step topmetal2 make check-tm2 GDS="$results/6_final.gds"
step scan_flush python3 scripts/scan_flush.py --netlist "$results/6_final.v" \
    --chains "$results/scan_chains.txt" --work build/scan-flush-deep
step four_state make deep-four-state
step bin_store make deep-bin-test
step spares make deep-spares

# Write the hand-off views and check the set, with the pin comparison against release 1.0's base
step handoff make handoff FLOW_VARIANT=deep

echo "failed steps: ${failed_names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
