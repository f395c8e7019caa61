#!/usr/bin/env bash
# Write the excerpt of one revision's 'make signoff' run for runs/: the sign-off's check lines,
# a few of its items, the figures and the verdict, then the own steps and their main lines.
# Paths in the checkout or the build folder are written relative to the checkout.
# Usage: scripts/run_excerpt.sh REVISION MAKE_LOG TITLE > runs/FILE.txt
set -euo pipefail
cd "$(dirname "$0")/.."

variant=$1
make_log=$2
title=$3
logs=build/signoff-steps/$variant
report=build/signoff/psch-$variant/report.json
for file in "$make_log" "$logs/signoff.log" "$report"; do
    [ -s "$file" ] || { echo "run_excerpt: $file is missing or empty" >&2; exit 1; }
done

# Paths are matched literally: escape what sed reads specially.
quote() { printf '%s' "$1" | sed 's/[]#\\/.*^$[]/\\&/g'; }

# build/ may be a link to a cache folder, and the checkout may be reached through a link.
relative=(-e "s#$(quote "$(realpath build)")\b#build#g")
for root in "$(pwd -P)" "$PWD"; do
    relative+=(-e "s#$(quote "$root")/##g" -e "s#$(quote "$root")\b#.#g")
done

{
echo "Excerpt of $title"
echo "Written by scripts/run_excerpt.sh from the run's logs: the sign-off's check lines, the IR, goal and frozen items,"
echo "the figures and the verdict, then the project's own steps and their main lines; notes and mutant survivors left out."
echo
grep -E '^(PASS|FAIL|N/A|ERROR) ' "$logs/signoff.log"
jq -r '.checks | to_entries[] | select(.key == "ir" or .key == "goals" or .key == "frozen")
       | .key as $check | .value.items[]? | "    \($check) \(.name): \(.text)"' "$report"
grep -E '^(figures:|SIGNOFF )' "$logs/signoff.log"
echo
grep -E '^== [a-z_0-9]+: (PASS|FAIL)|^[0-9]+ passed, [0-9]+ failed' "$make_log"
echo
grep -h '^insertion .*\(leads\|crossing\|verdict\)' "$logs/clock_insertion.log" | awk '!seen[$0]++'
grep -h 'utilization' "$logs/floorplan.log"
grep -h '^scan_flush: \(PASS\|FAIL\)' "$logs/scan_flush.log"
grep -h '^\(PASS\|FAIL\) TM2\|^check_tm2: [0-9]' "$logs/topmetal2.log"
if [ -f "$logs/spares.log" ]; then
    grep -h '^\(PASS\|FAIL\) spare\|^check_spares: [0-9]' "$logs/spares.log"
    grep -h '^\(PASS\|FAIL\) psch_bin_store' "$logs/bin_store.log"
fi
if [ -f "$logs/masks.log" ]; then
    grep -h '^\(PASS\|FAIL\) \(outline\|pins\) kept\|^check_outline:' "$logs/pins.log"
    grep -h '^\(PASS\|FAIL\) metal-only\|^mask_list: [0-9]* layers differ\|^mask_list: [0-9]* passed' "$logs/masks.log"
fi
echo
grep -h '^handoff: ' "$logs/handoff.log"
grep -h '^PASS pins kept\|^FAIL pins kept\|^check_outline:' "$logs/handoff.log" || true
} | sed "${relative[@]}"
