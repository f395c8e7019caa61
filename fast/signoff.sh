#!/usr/bin/env bash
# Sign-off of one revision of the speed grade 135 MHz
set -uo pipefail
cd "$(dirname "$0")/.."

variant=${1:-fast}
case "$variant" in
    fast) release=base ;;
    fast-strip) release=strip ;;
    *) echo "fast/signoff.sh: give fast or fast-strip, not $variant"; exit 2 ;;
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

# Rebuild release 1.0 of the revision, whose routed layout holds the frozen pins and outline,
# and release 1.0's base, against which every hand-off compares its pins
step synth make synth
if [ "$release" != base ] && [ ! -f $flow/base/6_final.def ]; then
    step layout_base make final FLOW_VARIANT=base
fi
step layout_release make final FLOW_VARIANT="$release"

# Synthesize the grade's sources at 7.40 ns and lay the revision out. The strip revision
# is compared with the grade's routed base of the same build, so that is built first.
step synth_grade make fast-synth
if [ "$variant" != fast ] && [ ! -f $flow/fast/6_final.def ]; then
    step layout_grade_base make final FLOW_VARIANT=fast
fi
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
step four_state make fast-four-state

# Write the hand-off views and check the set, with the pin comparison against release 1.0's base
step handoff make handoff FLOW_VARIANT="$variant"
if [ "$variant" != fast ]; then
    step pins_grade_base python3 scripts/check_outline.py --base $flow/fast/6_final.def --strip "$results/6_final.def"
fi

echo "failed steps: ${failed_names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
