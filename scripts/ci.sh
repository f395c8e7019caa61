#!/usr/bin/env bash
# CI steps
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failed_names=()

# Run one named step, log it and count the result
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "== $name: PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_names+=("$name")
        echo "== $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 30 "$log"
    fi
}

step model python3 model/test_model.py
step bench signoff run signoff/psch.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff-bench
step synth make synth
step place make flow-ci
step placed_equivalence make equivalence-placed
step scan_flush make scan-flush
step early make early
step eco_bench make eco-bench

# directed tests of the bridge across a core reset, the warm-up after a drop and the end of the
# search, on the sources of every current release
step directed_tests make directed-tests-all

# speed grade 135 MHz: synthesis, global placement and the early sign-off of the base
step fast_synth make fast-synth
step fast_place make flow-ci FLOW_VARIANT=fast
step fast_early make fast-early

# derivative deep: synthesis, global placement with its spares, and the early sign-off
step deep_synth make deep-synth
step deep_place make flow-ci FLOW_VARIANT=deep
step deep_spares make deep-spares DEEP_DEF=build/flow-deep/results/ihp-sg13g2/psch/deep/global_place.def
step deep_early make deep-early

# release 1.4: the patched testbench and the four-state reset on the derivative's patched RTL
step sat_bench make sat-bench
step sat_four_state make sat-four-state

# release 1.5: the locked testbench on the power revision's RTL, each changed unit against release
# 1.1, the mutant proofs, the unit tests, and the revision's synthesis, global placement and early
# sign-off
step lp_bench make lp-bench LP_BENCH_CHECKS=lock,design,bench,coverage
step lp_equivalence make lp-equiv
step lp_equivalence_fault make lp-equiv-fault
step lp_mutant_proofs make lp-mutant-proofs
step lp_mutant_proofs_fault make lp-mutant-proofs-fault
step lp_unit_tests make lp-unit-mutants
step lp_synth make lp-synth
step lp_place make flow-ci FLOW_VARIANT=lp
step lp_early make lp-early FLOW_VARIANT=lp

# release 1.6: the compact outline's global placement of release 1.5's netlist, and its early
# sign-off
step compact_place make flow-ci FLOW_VARIANT=compact
step compact_early make compact-early

step floorplan_fault make check-floorplan-fault
step checks_selftest make checks-selftest
step four_state make four-state

echo "failed steps: ${failed_names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
