#!/usr/bin/env bash
# Testbench runs side by side
# usage: scripts/bench_runs.sh LOG_DIR JOBS COMMAND...

set -u
log_dir=$1
jobs=$2
shift 2
mkdir -p "$log_dir"
period=$(jq -r '.clocks[0].period_ns' design.json)
jq -r '.bench.plusargs[]' design.json > "$log_dir/list"
echo "bench: $(wc -l < "$log_dir/list") runs, core_clk $period ns, $jobs at a time"

# Run COMMAND with one entry's plusargs and the first clock's period, and judge it by its log
one_run() {
    local plusargs=$1
    local name log start code seconds last
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log=$log_dir/$name.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "${command[@]}" $plusargs +period_ns="$period" > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- \|^FIGURE \|^ *$' "$log" | tail -1)
    if [ $code -ne 0 ] || grep -q 'BENCH FAIL\|%Error\|^ERROR' "$log" || [ "$last" != "BENCH PASS" ]; then
        printf 'FAIL %-32s %6.1f s  %s\n' "$name" "$seconds" "$(grep -m1 'BENCH FAIL\|%Error\|^ERROR' "$log")"
    else
        printf 'PASS %-32s %6.1f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
    fi
}

command=("$@")
while IFS= read -r plusargs; do
    one_run "$plusargs" &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
done < "$log_dir/list"
wait
