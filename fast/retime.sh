#!/usr/bin/env bash
# Re-time a routed revision at the speed grade's clocks with sign-off's extracted parasitics:
# fast/retime.sh SIGNOFF_OUT PERIOD WORK, where SIGNOFF_OUT is a sign-off run's folder with its layout and
# parasitics; writes WORK/slow.tsv and WORK/fast.tsv, then the classes
set -euo pipefail
signoff_out=$1 period=$2 work=$3
odb=$signoff_out/layout/final.odb
test -f "$odb" || { echo "retime: no $odb"; exit 1; }
mkdir -p "$work"
pids=()
for corner in slow fast; do
    case $corner in slow) spef=slow_1p08V_125C.spef ;; fast) spef=fast_1p32V_m40C.spef ;; esac
    test -f "$signoff_out/parasitics/$spef" || { echo "retime: no $signoff_out/parasitics/$spef"; exit 1; }
    RETIME_ODB=$(realpath "$odb") RETIME_CORNER=$corner RETIME_SPEF=$(realpath "$signoff_out/parasitics/$spef") \
    RETIME_NEAR=${RETIME_NEAR:-0.3} RETIME_OUT=$(realpath "$work")/$corner.tsv RETIME_SDC=$PWD/flow/psch_func.sdc PSCH_CORE_PERIOD=$period \
        timeout 1800 openroad -threads 4 -exit fast/retime.tcl >"$work/$corner.log" 2>&1 &
    pids+=($!)
done
status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
grep -h '^retime ' "$work"/slow.log "$work"/fast.log
[ "$status" -eq 0 ] || { echo "retime: a session failed, see $work/*.log"; exit 1; }
python3 fast/path_classes.py "$work/slow.tsv" "$work/fast.tsv"
