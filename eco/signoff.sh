#!/usr/bin/env bash
# Sign-off of one revision of release 1.1 from the RTL
set -uo pipefail
cd "$(dirname "$0")/.."

variant=${1:-base-eco}
start=${variant%-eco}
case "$variant" in
    base-eco | strip-eco) ;;
    *) echo "eco/signoff.sh: give base-eco or strip-eco, not $variant"; exit 2 ;;
esac
config=signoff/psch-$variant.toml
flow=build/flow/results/ihp-sg13g2/psch
results=$flow/$variant
logs=build/signoff-steps/$variant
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

# Lay out release 1.0 of the revision, whose routed layout holds the frozen pins and outline.
# The strip revision's pins are also compared with the base's routed layout of the same build,
# so the base is built first when it is missing.
step synth make synth
if [ "$start" != base ] && [ ! -f $flow/base/6_final.def ]; then
    step layout_base make final FLOW_VARIANT=base
fi
step layout_release make final FLOW_VARIANT="$start"

# Patch and synthesize the RTL, and lay the revision out
step synth_patched make eco-synth
step layout make final FLOW_VARIANT="$variant"

# Sign off with the installed command; SIGNOFF OPEN exits 0 with every failure pending
step signoff signoff run "$config" --out "build/signoff/psch-$variant" ${SIGNOFF_ARGS:-}
grep -h '^SIGNOFF' "$logs/signoff.log" || echo "== signoff: no verdict line"

# Check what the command does not measure
step floorplan python3 scripts/check_floorplan.py --def "$results/6_final.def" \
    --floorplan build/flow/floorplan.json --config flow/config.mk
step clock_insertion make clock-insertion FLOW_VARIANT="$variant" INSERTION_STAGE=6_final PARASITICS=extract
step topmetal2 make check-tm2 GDS="$results/6_final.gds"
step scan_flush python3 scripts/scan_flush.py --netlist "$results/6_final.v" \
    --chains "$results/scan_chains.txt" --work "build/scan-flush-$variant"
step four_state make eco-four-state

# Write the hand-off views and check the set, with the pin comparison against the base
step handoff make handoff FLOW_VARIANT="$variant"

echo "failed steps: ${failed_names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
