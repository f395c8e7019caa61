#!/usr/bin/env bash
# Sign-off of the power revision
set -uo pipefail
cd "$(dirname "$0")/.."

variant=${1:-lp}
case "$variant" in lp|lp-strip) ;; *) echo "lp/signoff.sh: give lp or lp-strip, not $variant"; exit 2;; esac
config=signoff/psch-$variant.toml
results=build/flow-lp/results/ihp-sg13g2/psch/$variant
release_base=build/flow/results/ihp-sg13g2/psch/base/6_final.def
outline=base
[ "$variant" = lp ] || outline=strip
release_power=build/lp/release-1.1-power-$outline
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

# Lay out release 1.0's base, whose routed layout holds the frozen ports and pins and against
# which the own step pins compares, and for the strip outline release 1.0's strip, against which
# release 1.1's strip revision freezes its pins and outline
step synth make synth
step layout_base make final FLOW_VARIANT=base
if [ "$outline" = strip ]; then
    step layout_strip make final FLOW_VARIANT=strip
fi

# Lay out release 1.1 of the same outline from its RTL, and measure its power in the sign-off's
# power check for the table of release 1.1 against release 1.5
step synth_release_1_1 make eco-synth
step layout_release_1_1 make final FLOW_VARIANT="$outline-eco"
step power_release_1_1 signoff run "signoff/psch-$outline-eco.toml" --only power -j 4 --out "$release_power"

# Synthesize the revision's RTL and lay it out in its outline
step synth_revision make lp-synth
step layout make final FLOW_VARIANT="$variant"
step feed_points make lp-power-sources-check FLOW_VARIANT="$variant"

# Sign off with the installed command; SIGNOFF OPEN exits 0 with every failure pending
step signoff signoff run "$config" --out "build/signoff/psch-$variant" ${SIGNOFF_ARGS:-}
grep -h '^SIGNOFF' "$logs/signoff.log" || echo "== signoff: no verdict line"

# Check what the command does not measure
step floorplan python3 scripts/check_floorplan.py --def "$results/6_final.def" \
    --floorplan build/flow-lp/floorplan.json --config flow/config.mk
step pins python3 scripts/check_outline.py --south-edge --base "$release_base" --other "$results/6_final.def"
step gate_tree python3 scripts/check_gate_tree.py --netlist "$results/6_final.v" \
    --gates "$(grep -c '^ *sg13g2_slgcp_1 ' build/lp/synth/psch.v)"
step clock_insertion make clock-insertion FLOW_VARIANT="$variant" INSERTION_STAGE=6_final PARASITICS=extract
step topmetal2 make check-tm2 GDS="$results/6_final.gds"
step scan_flush python3 scripts/scan_flush.py --netlist "$results/6_final.v" \
    --chains "$results/scan_chains.txt" --work "build/scan-flush-$variant"
step four_state make lp-four-state
step unit_equivalence make lp-equiv
step unit_tests make lp-unit-mutants
step power_table make lp-power-compare OLD="$release_power" NEW="build/signoff/psch-$variant" \
    LP_COMPARE_OUT="build/lp/power-compare-$variant"

# Write the hand-off views and check the set
step handoff make handoff FLOW_VARIANT="$variant"

echo "failed steps: ${failed_names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
